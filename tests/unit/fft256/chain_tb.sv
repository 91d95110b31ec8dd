// Filter bank and FFT together: bin-centre tones must give the same channel value every frame
`timescale 1ns/1ps
module chain_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic        coef_we = 1'b0;
  logic [11:0] coef_addr = '0;
  logic [15:0] coef_wdata = '0;
  logic [15:0] coef_rdata;
  logic        coef_rvalid;
  logic        pfb_valid;
  logic [7:0]  pfb_addr;
  logic [15:0] pfb_i;
  logic [15:0] pfb_q;
  logic        pfb_frame_start;
  logic        out_valid;
  logic [3:0]  out_ctx;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        vec_valid;
  logic [7:0]  vec_index;
  logic [15:0] vec_i;
  logic [15:0] vec_q;
  logic        frame_strobe;

  always #4.8828125 clk = !clk;

  pfb u_pfb (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .enable      (enable),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .coef_we     (coef_we),
    .coef_re     (1'b0),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_rdata  (coef_rdata),
    .coef_rvalid (coef_rvalid),
    .out_valid   (pfb_valid),
    .out_addr    (pfb_addr),
    .out_i       (pfb_i),
    .out_q       (pfb_q),
    .frame_start (pfb_frame_start)
  );

  fft256 u_fft256 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .enable         (enable),
    .in_valid       (pfb_valid),
    .in_addr        (pfb_addr),
    .in_i           (pfb_i),
    .in_q           (pfb_q),
    .in_frame_start (pfb_frame_start),
    .fft_shift      (8'h44),
    .chan_sel       (outputs.chan_sel_value),
    .read_all       (1'b0),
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

  initial begin
    string dir;
    int    handle;
    int    value;
    int    value_i;
    int    value_q;
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = "build/unit/fft256/tone";
    end
    outputs.open(dir);

    // The history is full from frame 31 on, so the tones settle there
    outputs.steady_from = 31;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    handle = $fopen({dir, "/coef.txt"}, "r");
    for (int n = 0; n < 4096; n++) begin
      void'($fscanf(handle, "%h", value));
      coef_we = 1'b1;
      coef_addr = 12'(n);
      coef_wdata = 16'(value);
      @(negedge clk);
    end
    coef_we = 1'b0;
    $fclose(handle);
    repeat (4) @(negedge clk);
    enable = 1'b1;
    @(negedge clk);

    // One sample every 16 cycles, the full 6.4 MS/s rate
    handle = $fopen({dir, "/samples.txt"}, "r");
    while ($fscanf(handle, "%h %h", value_i, value_q) == 2) begin
      in_valid = 1'b1;
      in_i = 16'(value_i);
      in_q = 16'(value_q);
      @(negedge clk);
      in_valid = 1'b0;
      repeat (15) @(negedge clk);
    end
    $fclose(handle);
    repeat (3000) @(negedge clk);
    outputs.finish("chain");
  end

  initial begin
    #20ms;
    $display("FAIL chain: watchdog");
    $finish;
  end

endmodule
