// Mixer unit testbench: model vectors in, bit-exact comparison out
`timescale 1ns / 1ps

module nco_mix_tb;

  localparam int MAX_LINES = 8192;
  localparam int LATENCY = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic [31:0] fcw = 32'h635c28f6;
  logic        out_valid;
  logic [63:0] out_i;
  logic [63:0] out_q;

  nco_mix dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .fcw       (fcw),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  always #5 clk = ~clk;

  // Vectors
  string       dir;
  logic [63:0] cycles [3*MAX_LINES];
  logic [63:0] expected [2*MAX_LINES];
  int          cycle_count;
  int          expected_count;

  int errors = 0;
  int received = 0;
  int cycle = 0;
  int accepted [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid) begin
      accepted.push_back(cycle);
    end
    if (out_valid) begin
      if (received >= expected_count) begin
        $display("FAIL nco_mix: extra output %0d", received);
        errors++;
      end else if (out_i !== expected[2*received] || out_q !== expected[2*received+1]) begin
        if (errors < 10) begin
          $display("FAIL nco_mix: vector %0d is %016x %016x, model %016x %016x", received, out_i, out_q,
                   expected[2*received], expected[2*received+1]);
        end
        errors++;
      end
      if (accepted.size() == 0 || cycle - accepted[0] != LATENCY) begin
        $display("FAIL nco_mix: vector %0d latency wrong", received);
        errors++;
      end
      if (accepted.size() != 0) begin
        void'(accepted.pop_front());
      end
      received <= received + 1;
    end
  end

  initial begin
    int handle;
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "FAIL nco_mix: no +dir");
    end
    handle = $fopen({dir, "/counts.txt"}, "r");
    if (handle == 0 || $fscanf(handle, "%d %d", cycle_count, expected_count) != 2) begin
      $fatal(1, "FAIL nco_mix: cannot read %s/counts.txt", dir);
    end
    $fclose(handle);
    $readmemh({dir, "/cycles.txt"}, cycles, 0, 3 * cycle_count - 1);
    $readmemh({dir, "/expected.txt"}, expected, 0, 2 * expected_count - 1);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int line = 0; line < cycle_count; line++) begin
      @(negedge clk);
      in_valid = cycles[3*line][0];
      fcw = cycles[3*line+1][31:0];
      in_data = cycles[3*line+2];
    end
    @(negedge clk);
    in_valid = 1'b0;

    repeat (LATENCY + 4) @(negedge clk);
    if (received != expected_count) begin
      $display("FAIL nco_mix: %0d vectors out, model %0d", received, expected_count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS nco_mix: %0d vectors bit-exact, latency %0d", received, LATENCY);
    end else begin
      $display("FAIL nco_mix: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL nco_mix: watchdog");
  end

endmodule
