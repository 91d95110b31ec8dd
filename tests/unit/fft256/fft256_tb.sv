// FFT unit testbench: frames at the filter-bank pace, channel readout against the model
`timescale 1ns/1ps
module fft256_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         enable = 1'b0;
  logic         in_valid = 1'b0;
  logic [7:0]   in_addr = '0;
  logic [15:0]  in_i = '0;
  logic [15:0]  in_q = '0;
  logic         in_frame_start = 1'b0;
  logic [7:0]   fft_shift = '0;
  logic [143:0] chan_sel = '0;
  logic         read_all = 1'b0;
  logic         out_valid;
  logic [3:0]   out_ctx;
  logic [15:0]  out_i;
  logic [15:0]  out_q;
  logic         vec_valid;
  logic [7:0]   vec_index;
  logic [15:0]  vec_i;
  logic [15:0]  vec_q;
  logic         frame_strobe;

  always #4.8828125 clk = !clk;

  fft256 dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .enable         (enable),
    .in_valid       (in_valid),
    .in_addr        (in_addr),
    .in_i           (in_i),
    .in_q           (in_q),
    .in_frame_start (in_frame_start),
    .fft_shift      (fft_shift),
    .chan_sel       (chan_sel),
    .read_all       (read_all),
    .out_valid      (out_valid),
    .out_ctx        (out_ctx),
    .out_i          (out_i),
    .out_q          (out_q),
    .vec_valid      (vec_valid),
    .vec_index      (vec_index),
    .vec_i          (vec_i),
    .vec_q          (vec_q),
    .frame_strobe   (frame_strobe)
  );

  fft_checker outputs (
    .clk          (clk),
    .out_valid    (out_valid),
    .out_ctx      (out_ctx),
    .out_i        (out_i),
    .out_q        (out_q),
    .vec_valid    (vec_valid),
    .vec_index    (vec_index),
    .vec_i        (vec_i),
    .vec_q        (vec_q),
    .frame_strobe (frame_strobe)
  );

  int frame_count;
  int read_all_list [64];

  // Next frame's read_all, set after each strobe
  int strobes = 0;
  always @(negedge clk) begin
    if (frame_strobe) begin
      strobes++;
      read_all = read_all_list[strobes] != 0;
    end
  end

  initial begin
    string dir;
    int    handle;
    int    addr;
    int    value_i;
    int    value_q;
    int    start;
    int    shift_value;
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = "build/unit/fft256/random";
    end
    outputs.open(dir);
    frame_count = outputs.frame_count;
    shift_value = outputs.shift_value;
    fft_shift = 8'(shift_value);
    chan_sel = outputs.chan_sel_value;
    for (int f = 0; f < frame_count; f++) begin
      read_all_list[f] = outputs.read_all_list[f];
    end
    read_all = read_all_list[0] != 0;

    handle = $fopen({dir, "/frames.txt"}, "r");
    if (handle == 0) begin
      $display("FAIL fft256: no frames in %s", dir);
      $finish;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    enable = 1'b1;
    repeat (3) @(negedge clk);

    // One value every 4 cycles, one frame every 2,048 cycles
    for (int f = 0; f < frame_count; f++) begin
      for (int n = 0; n < 512; n++) begin
        if (n < 256) begin
          void'($fscanf(handle, "%h %h %h %h", addr, value_i, value_q, start));
          in_valid = 1'b1;
          in_addr = 8'(addr);
          in_i = 16'(value_i);
          in_q = 16'(value_q);
          in_frame_start = 1'(start);
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_frame_start = 1'b0;
        repeat (3) @(negedge clk);
      end
    end
    $fclose(handle);
    repeat (3000) @(negedge clk);
    outputs.finish("fft256");
  end

  initial begin
    #5ms;
    $display("FAIL fft256: watchdog");
    $finish;
  end

endmodule
