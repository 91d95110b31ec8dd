// ilv_corr unit testbench: bit-exact against the model over a converging run
module ilv_corr_tb;
  import aisrx_pkg::*;

  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_OUTPUTS = 1 << 17;
  localparam int MAX_SNAPSHOTS = 1024;
  localparam int SNAPSHOT = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4883 clk = ~clk;

  logic [50:0]  stimulus [MAX_CYCLES];
  logic [15:0]  config_words [13];
  logic [63:0]  expected [MAX_OUTPUTS];
  logic [191:0] estimates [MAX_SNAPSHOTS];
  logic [31:0]  counts [3];

  logic         in_valid = 1'b0;
  logic [47:0]  in_data = '0;
  logic         est_enable = 1'b0;
  logic         corr_manual = 1'b0;
  logic [11:0]  est_step;
  logic [63:0]  offset_manual;
  logic [63:0]  gain_manual;
  logic [63:0]  skew_manual;
  logic [63:0]  offset_est;
  logic [63:0]  gain_est;
  logic [63:0]  skew_est;
  logic         out_valid;
  logic [63:0]  out_data;

  ilv_corr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .est_enable    (est_enable),
    .corr_manual   (corr_manual),
    .est_step      (est_step),
    .offset_manual (offset_manual),
    .gain_manual   (gain_manual),
    .skew_manual   (skew_manual),
    .offset_est    (offset_est),
    .gain_est      (gain_est),
    .skew_est      (skew_est),
    .out_valid     (out_valid),
    .out_data      (out_data)
  );

  initial begin
    string path;
    int    cycles;
    int    outputs;
    int    snapshots;
    int    errors;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/ilv_corr";
    end
    $readmemh({path, "/stimulus.hex"}, stimulus);
    $readmemh({path, "/config.hex"}, config_words);
    $readmemh({path, "/expected.hex"}, expected);
    $readmemh({path, "/estimates.hex"}, estimates);
    $readmemh({path, "/counts.hex"}, counts);
    if (counts[0] == 0 || counts[0] > MAX_CYCLES || counts[1] > MAX_OUTPUTS || counts[2] > MAX_SNAPSHOTS) begin
      $fatal(1, "vectors missing in %s", path);
    end

    est_step = config_words[0][11:0];
    for (int lane = 0; lane < 4; lane++) begin
      offset_manual[16*lane +: 16] = config_words[1 + lane];
      gain_manual[16*lane +: 16] = config_words[5 + lane];
      skew_manual[16*lane +: 16] = config_words[9 + lane];
    end

    // The reset must fall as an event, since the gated clocks do not run during it
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    cycles = 0;
    outputs = 0;
    snapshots = 0;
    errors = 0;
    while (cycles < int'(counts[0])) begin
      {corr_manual, est_enable, in_valid, in_data} = stimulus[cycles];
      @(negedge clk);
      cycles++;
      if (out_valid) begin
        if (out_data !== expected[outputs]) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR cycle %0d: output %0d is %h, model %h", cycles, outputs, out_data, expected[outputs]);
          end
        end
        outputs++;
      end
      if (cycles % SNAPSHOT == 0) begin
        if ({skew_est, gain_est, offset_est} !== estimates[snapshots]) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR cycle %0d: estimates %h, model %h", cycles, {skew_est, gain_est, offset_est},
                     estimates[snapshots]);
          end
        end
        snapshots++;
      end
    end

    if (outputs != int'(counts[1]) || snapshots != int'(counts[2])) begin
      errors++;
      $display("ERROR: %0d outputs and %0d snapshots, the model has %0d and %0d", outputs, snapshots, counts[1],
               counts[2]);
    end
    $display("cycles %0d, outputs %0d, estimate snapshots %0d", cycles, outputs, snapshots);
    for (int lane = 0; lane < 4; lane++) begin
      $display("lane %0d: offset_est %0d gain_est %0d skew_est %0d", lane, $signed(offset_est[16*lane +: 16]),
               gain_est[16*lane +: 16], $signed(skew_est[16*lane +: 16]));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

