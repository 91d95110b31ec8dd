// Band-select unit testbench: model vectors in, bit-exact comparison out
`timescale 1ns / 1ps

module bsel_tb;

  parameter int TAPS = 64;

  localparam int MAX_LINES = 8192;
  localparam int LATENCY = TAPS <= 32 ? 6 : 7;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [63:0] in_i = '0;
  logic [63:0] in_q = '0;
  logic        coef_we = 1'b0;
  logic [6:0]  coef_addr = '0;
  logic [15:0] coef_wdata = '0;
  logic [15:0] coef_rdata;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;

  bsel #(
    .TAPS (TAPS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_i       (in_i),
    .in_q       (in_q),
    .coef_we    (coef_we),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_rdata (coef_rdata),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q)
  );

  always #5 clk = ~clk;

  // Vectors
  string       dir;
  logic [15:0] first_taps [TAPS];
  logic [15:0] second_taps [TAPS];
  logic [63:0] first_cycles [3*MAX_LINES];
  logic [63:0] second_cycles [3*MAX_LINES];
  logic [31:0] expected [MAX_LINES];
  int          first_count;
  int          second_count;
  int          expected_count;

  int errors = 0;
  int received = 0;
  int cycle = 0;
  int accepted = 0;
  int block_end [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Output check and latency from the last vector of each block
  always @(posedge clk) begin
    if (in_valid) begin
      accepted <= accepted + 1;
      if (accepted % 4 == 3) begin
        block_end.push_back(cycle);
      end
    end
    if (out_valid) begin
      if (received >= expected_count) begin
        $display("FAIL bsel: extra output %0d", received);
        errors++;
      end else if ({out_i, out_q} !== expected[received]) begin
        if (errors < 10) begin
          $display("FAIL bsel: output %0d is %04x %04x, model %08x", received, out_i, out_q, expected[received]);
        end
        errors++;
      end
      if (block_end.size() == 0 || cycle - block_end[0] != LATENCY) begin
        $display("FAIL bsel: output %0d latency wrong", received);
        errors++;
      end
      if (block_end.size() != 0) begin
        void'(block_end.pop_front());
      end
      received <= received + 1;
    end
  end

  task automatic write_taps(input logic [15:0] taps [TAPS]);
    for (int k = 0; k < TAPS; k++) begin
      @(negedge clk);
      coef_we = 1'b1;
      coef_addr = 7'(k);
      coef_wdata = taps[k];
    end
    @(negedge clk);
    coef_we = 1'b0;
  endtask

  // Read-back: one cycle from address to data, zero above the last tap
  task automatic check_taps(input logic [15:0] taps [TAPS], input bit cleared);
    logic [15:0] want;
    for (int address = 0; address < 128; address++) begin
      @(negedge clk);
      coef_addr = 7'(address);
      want = address < TAPS && !cleared ? taps[address] : 16'h0000;
      @(negedge clk);
      if (coef_rdata !== want) begin
        $display("FAIL bsel: tap %0d reads %04x, want %04x", address, coef_rdata, want);
        errors++;
      end
    end
  endtask

  task automatic drive(input logic [63:0] lines [3*MAX_LINES], input int count);
    for (int line = 0; line < count; line++) begin
      @(negedge clk);
      in_valid = lines[3*line][0];
      in_i = lines[3*line+1];
      in_q = lines[3*line+2];
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  initial begin
    int handle;
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "FAIL bsel: no +dir");
    end
    handle = $fopen({dir, "/counts.txt"}, "r");
    if (handle == 0 || $fscanf(handle, "%d %d %d", first_count, second_count, expected_count) != 3) begin
      $fatal(1, "FAIL bsel: cannot read %s/counts.txt", dir);
    end
    $fclose(handle);
    $readmemh({dir, "/first_taps.hex"}, first_taps);
    $readmemh({dir, "/second_taps.hex"}, second_taps);
    $readmemh({dir, "/first_cycles.txt"}, first_cycles, 0, 3 * first_count - 1);
    $readmemh({dir, "/second_cycles.txt"}, second_cycles, 0, 3 * second_count - 1);
    $readmemh({dir, "/expected.hex"}, expected, 0, expected_count - 1);

    // taps read zero after reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check_taps(second_taps, 1'b1);

    write_taps(first_taps);
    if (TAPS < 128) begin
      @(negedge clk);
      coef_we = 1'b1;
      coef_addr = 7'(TAPS);
      coef_wdata = 16'h5a5a;
      @(negedge clk);
      coef_we = 1'b0;
    end
    check_taps(first_taps, 1'b0);
    drive(first_cycles, first_count);

    // new taps between blocks, history kept
    repeat (5) @(negedge clk);
    write_taps(second_taps);
    check_taps(second_taps, 1'b0);
    drive(second_cycles, second_count);

    repeat (LATENCY + 4) @(negedge clk);
    if (received != expected_count) begin
      $display("FAIL bsel: %0d outputs, model %0d", received, expected_count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS bsel: taps %0d, %0d outputs bit-exact, latency %0d", TAPS, received, LATENCY);
    end else begin
      $display("FAIL bsel: taps %0d, %0d errors", TAPS, errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL bsel: watchdog");
  end

endmodule
