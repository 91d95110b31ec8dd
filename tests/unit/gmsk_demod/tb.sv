// Unit testbench: gmsk_demod against the model's bits, cycle stimulus from a file
`timescale 1ns / 1ps

module tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_enable;
  logic [31:0] cfg;
  logic        in_valid;
  logic [3:0]  in_ctx;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        inject_enable;
  logic [3:0]  inject_ctx;
  logic        inject_valid;
  logic [15:0] inject_i;
  logic [15:0] inject_q;
  logic        out_valid;
  logic [3:0]  out_ctx;
  logic        out_bit;

  always #4.8828125 clk = ~clk;

  gmsk_demod dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .rx_enable     (rx_enable),
    .cfg           (cfg),
    .in_valid      (in_valid),
    .in_ctx        (in_ctx),
    .in_i          (in_i),
    .in_q          (in_q),
    .inject_enable (inject_enable),
    .inject_ctx    (inject_ctx),
    .inject_valid  (inject_valid),
    .inject_i      (inject_i),
    .inject_q      (inject_q),
    .out_valid     (out_valid),
    .out_ctx       (out_ctx),
    .out_bit       (out_bit)
  );

  string  directory;
  integer stimulus;
  integer expected;
  integer dump;
  integer fields;
  integer checked = 0;
  integer errors = 0;
  integer cycles = 0;
  logic [31:0] value [11];
  logic [3:0]  want_ctx;
  logic        want_bit;

  // Compare every output bit in order
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      $fwrite(dump, "%h %h\n", out_ctx, out_bit);
      fields = $fscanf(expected, "%h %h\n", want_ctx, want_bit);
      if (fields != 2) begin
        $display("FAIL extra output ctx %0d bit %0d at cycle %0d", out_ctx, out_bit, cycles);
        errors++;
      end else if (want_ctx !== out_ctx || want_bit !== out_bit) begin
        if (errors < 10) begin
          $display("FAIL bit %0d: ctx %0d bit %0d, expected ctx %0d bit %0d", checked, out_ctx,
                   out_bit, want_ctx, want_bit);
        end
        errors++;
      end
      checked++;
    end
  end

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "build/unit/gmsk_demod";
    end
    stimulus = $fopen({directory, "/stimulus.txt"}, "r");
    expected = $fopen({directory, "/expected.txt"}, "r");
    dump = $fopen({directory, "/output.txt"}, "w");
    if (stimulus == 0 || expected == 0) begin
      $display("FAIL cannot open vectors in %s", directory);
      $finish;
    end
    {rx_enable, in_valid, inject_enable, inject_valid} = '0;
    {in_ctx, in_i, in_q, inject_ctx, inject_i, inject_q} = '0;
    cfg = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    while (!$feof(stimulus)) begin
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h\n", value[0], value[1], value[2],
                       value[3], value[4], value[5], value[6], value[7], value[8], value[9], value[10]);
      if (fields != 11) begin
        break;
      end
      @(negedge clk);
      rx_enable = value[0][0];
      in_valid = value[1][0];
      in_ctx = value[2][3:0];
      in_i = value[3][15:0];
      in_q = value[4][15:0];
      inject_enable = value[5][0];
      inject_ctx = value[6][3:0];
      inject_valid = value[7][0];
      inject_i = value[8][15:0];
      inject_q = value[9][15:0];
      cfg = value[10];
      cycles++;
    end
    @(negedge clk);
    {in_valid, inject_valid} = '0;
    repeat (40) @(posedge clk);
    fields = $fscanf(expected, "%h %h\n", want_ctx, want_bit);
    if (fields == 2) begin
      $display("FAIL output ended early after %0d bits", checked);
      errors++;
    end
    $display("gmsk_demod: %0d cycles, %0d bits compared, %0d mismatches", cycles, checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
