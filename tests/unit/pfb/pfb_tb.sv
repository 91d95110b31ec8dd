// Filter-bank unit testbench: coefficient access, two enable periods, outputs against the model
`timescale 1ns/1ps
module pfb_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic        coef_we = 1'b0;
  logic        coef_re = 1'b0;
  logic [11:0] coef_addr = '0;
  logic [15:0] coef_wdata = '0;
  logic [15:0] coef_rdata;
  logic        coef_rvalid;
  logic        out_valid;
  logic [7:0]  out_addr;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        frame_start;

  always #4.8828125 clk = !clk;

  pfb dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .enable      (enable),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .coef_we     (coef_we),
    .coef_re     (coef_re),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_rdata  (coef_rdata),
    .coef_rvalid (coef_rvalid),
    .out_valid   (out_valid),
    .out_addr    (out_addr),
    .out_i       (out_i),
    .out_q       (out_q),
    .frame_start (frame_start)
  );

  string       dir;
  int          errors = 0;
  logic [15:0] coefficients [4096];
  int          first_inputs;
  int          first_outputs;
  int          second_inputs;
  int          second_outputs;

  // Expected outputs of the running period
  logic [7:0]  expected_addr [$];
  logic [15:0] expected_i [$];
  logic [15:0] expected_q [$];
  logic        expected_start [$];
  int          seen = 0;
  longint      cycle = 0;
  longint      last_start = -1;
  int          intervals_checked = 0;
  int          steady_frames = 8;
  int          frames_seen = 0;

  // Stimulus and checks run on the falling edge, clear of the rising edge the design samples
  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (out_valid) begin
      if (expected_addr.size() == 0) begin
        $display("FAIL pfb: unexpected output at cycle %0d", cycle);
        errors++;
      end else begin
        if (out_addr !== expected_addr[0] || out_i !== expected_i[0] || out_q !== expected_q[0]
            || frame_start !== expected_start[0]) begin
          if (errors < 10) begin
            $display("FAIL pfb: output %0d got addr %02x %04x %04x start %0d, expected %02x %04x %04x %0d",
                     seen, out_addr, out_i, out_q, frame_start, expected_addr[0], expected_i[0],
                     expected_q[0], expected_start[0]);
          end
          errors++;
        end
        void'(expected_addr.pop_front());
        void'(expected_i.pop_front());
        void'(expected_q.pop_front());
        void'(expected_start.pop_front());
      end
      seen++;
    end
    if (frame_start) begin
      // Frames 1 to steady_frames - 1 follow inputs exactly 16 cycles apart
      if (last_start >= 0 && frames_seen < steady_frames) begin
        if (cycle - last_start != 2048) begin
          $display("FAIL pfb: frame interval %0d cycles, expected 2048", cycle - last_start);
          errors++;
        end
        intervals_checked++;
      end
      last_start = cycle;
      frames_seen++;
    end
  end

  task automatic load_expected(input string name);
    int handle;
    int addr;
    int value_i;
    int value_q;
    int start;
    handle = $fopen({dir, "/", name}, "r");
    if (handle == 0) begin
      $display("FAIL pfb: cannot open %s", name);
      $finish;
    end
    while ($fscanf(handle, "%h %h %h %h", addr, value_i, value_q, start) == 4) begin
      expected_addr.push_back(8'(addr));
      expected_i.push_back(16'(value_i));
      expected_q.push_back(16'(value_q));
      expected_start.push_back(1'(start));
    end
    $fclose(handle);
  endtask

  task automatic drive_samples(input string name);
    int handle;
    int gap;
    int value_i;
    int value_q;
    handle = $fopen({dir, "/", name}, "r");
    if (handle == 0) begin
      $display("FAIL pfb: cannot open %s", name);
      $finish;
    end
    while ($fscanf(handle, "%h %h %h", gap, value_i, value_q) == 3) begin
      repeat (gap) @(negedge clk);
      in_valid = 1'b1;
      in_i = 16'(value_i);
      in_q = 16'(value_q);
      @(negedge clk);
      in_valid = 1'b0;
    end
    $fclose(handle);
  endtask

  task automatic write_coefficient(input int index, input logic [15:0] value);
    coef_we = 1'b1;
    coef_addr = 12'(index);
    coef_wdata = value;
    @(negedge clk);
    coef_we = 1'b0;
    @(negedge clk);
  endtask

  task automatic check_coefficient(input int index, input logic [15:0] expected);
    int wait_cycles;
    coef_re = 1'b1;
    coef_addr = 12'(index);
    @(negedge clk);
    coef_re = 1'b0;
    wait_cycles = 0;
    while (!coef_rvalid && wait_cycles < 20) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!coef_rvalid || coef_rdata !== expected) begin
      $display("FAIL pfb: coefficient %03x read %04x valid %0d, expected %04x", index, coef_rdata,
               coef_rvalid, expected);
      errors++;
    end
    @(negedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int count;
    count = 0;
    while (expected_addr.size() != 0 && count < limit) begin
      @(negedge clk);
      count++;
    end
    repeat (20) @(negedge clk);
  endtask

  initial begin
    int handle;
    int index;
    int value;
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = "build/unit/pfb/vectors";
    end
    handle = $fopen({dir, "/counts.txt"}, "r");
    if (handle == 0 || $fscanf(handle, "%h %h %h %h", first_inputs, first_outputs, second_inputs,
                               second_outputs) != 4) begin
      $display("FAIL pfb: no vectors in %s", dir);
      $finish;
    end
    $fclose(handle);
    handle = $fopen({dir, "/coef.txt"}, "r");
    for (int i = 0; i < 4096; i++) begin
      void'($fscanf(handle, "%h", value));
      coefficients[i] = 16'(value);
    end
    $fclose(handle);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Coefficient load and read-back
    for (int i = 0; i < 4096; i++) begin
      write_coefficient(i, coefficients[i]);
    end
    for (int i = 0; i < 4096; i += 61) begin
      check_coefficient(i, coefficients[i]);
    end
    check_coefficient(4095, coefficients[4095]);

    // First period
    load_expected("first_out.txt");
    enable = 1'b1;
    @(negedge clk);
    check_coefficient(5, 16'h0000);
    drive_samples("first_in.txt");
    wait_drained(4000);
    if (seen != first_outputs) begin
      $display("FAIL pfb: %0d outputs in the first period, expected %0d", seen, first_outputs);
      errors++;
    end

    // Second period: new coefficients, history masked again
    enable = 1'b0;
    repeat (10) @(negedge clk);
    handle = $fopen({dir, "/rewrite.txt"}, "r");
    while ($fscanf(handle, "%h %h", index, value) == 2) begin
      write_coefficient(index, 16'(value));
      coefficients[index] = 16'(value);
    end
    $fclose(handle);
    check_coefficient(0, coefficients[0]);
    seen = 0;
    steady_frames = 0;
    load_expected("second_out.txt");
    enable = 1'b1;
    drive_samples("second_in.txt");
    wait_drained(4000);
    if (seen != second_outputs) begin
      $display("FAIL pfb: %0d outputs in the second period, expected %0d", seen, second_outputs);
      errors++;
    end

    if (intervals_checked < 7) begin
      $display("FAIL pfb: only %0d frame intervals checked", intervals_checked);
      errors++;
    end
    $display("pfb: %0d + %0d outputs compared, %0d frame intervals of 2048 cycles, %0d errors",
             first_outputs, second_outputs, intervals_checked, errors);
    if (errors == 0) begin
      $display("PASS pfb");
    end else begin
      $display("FAIL pfb");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL pfb: watchdog");
    $finish;
  end

endmodule
