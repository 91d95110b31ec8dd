// Unit testbench of the halfband decimator against vectors from its model
`timescale 1ns / 1ps

module hb_dec_tb;

  localparam int MAX_ITEMS = 8192;
  localparam int LATENCY = 12;

  logic clk = 1'b0;
  logic rst_pin_n = 1'b1;
  logic rst_n;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;

  always #4.8828125 clk = ~clk;

  rst_sync u_rst (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  hb_dec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  logic [39:0] inputs [MAX_ITEMS];
  logic [31:0] outputs [MAX_ITEMS];
  int input_count;
  int output_count;
  int received = 0;
  int errors = 0;
  longint cycle = 0;
  longint odd_cycles [$];
  logic odd_next = 1'b0;

  // Output check, with the latency from the odd input that started each output
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && in_valid) begin
      if (odd_next) odd_cycles.push_back(cycle);
      odd_next <= !odd_next;
    end
    if (!rst_n) odd_next <= 1'b0;
    if (rst_n && out_valid) begin
      if (received >= output_count) begin
        $display("FAIL output %0d beyond the %0d expected", received, output_count);
        errors++;
      end else if ({out_i, out_q} != outputs[received]) begin
        $display("FAIL output %0d: got %04h %04h, want %04h %04h", received, out_i, out_q,
                 outputs[received][31:16], outputs[received][15:0]);
        errors++;
      end
      if (odd_cycles.size() == 0 || cycle - odd_cycles[0] != LATENCY) begin
        $display("FAIL output %0d latency %0d", received, odd_cycles.size() ? cycle - odd_cycles[0] : -1);
        errors++;
      end
      if (odd_cycles.size() != 0) void'(odd_cycles.pop_front());
      received++;
    end
  end

  task automatic reset_pulse();
    rst_pin_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_pin_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    odd_cycles.delete();
  endtask

  initial begin
    string path;
    int file;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    file = $fopen({path, "/count.txt"}, "r");
    if (file == 0) $fatal(1, "no vectors in %s", path);
    void'($fscanf(file, "%d %d", input_count, output_count));
    $fclose(file);
    if (input_count > MAX_ITEMS || output_count > MAX_ITEMS || output_count < 1) $fatal(1, "bad counts");
    $readmemh({path, "/inputs.hex"}, inputs);
    $readmemh({path, "/outputs.hex"}, outputs);

    repeat (2) @(posedge clk);
    reset_pulse();
    for (int n = 0; n < input_count; n++) begin
      if (inputs[n][39:32] == 8'd0 && n > 0) begin
        repeat (LATENCY + 2) @(posedge clk);
        #1;
        reset_pulse();
      end else begin
        repeat (int'(inputs[n][39:32]) - 1) @(posedge clk);
        #1;
      end
      in_valid = 1'b1;
      in_i = inputs[n][31:16];
      in_q = inputs[n][15:0];
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      in_i = 16'hxxxx;
      in_q = 16'hxxxx;
    end
    repeat (LATENCY + 4) @(posedge clk);

    if (received != output_count) begin
      $display("FAIL %0d outputs, want %0d", received, output_count);
      errors++;
    end
    $display("hb_dec %s: %0d inputs, %0d outputs compared", path, input_count, received);
    if (errors == 0) begin
      $display("UNIT PASS hb_dec");
    end else begin
      $display("UNIT FAIL hb_dec: %0d errors", errors);
      $fatal(1, "failed");
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "watchdog");
  end

endmodule
