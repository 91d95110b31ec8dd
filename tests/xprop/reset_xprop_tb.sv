// Four-state reset check: from an unknown start, every reset at its minimum length, then no
// control output may be unknown
`timescale 1ns/1ps

module reset_xprop_tb;

  // Clock periods and minimum reset lengths of the interface specification
  localparam real CORE_NS = 9.765625;
  localparam real LANE_NS = 9.765625;
  localparam real APB_NS = 20.0;
  localparam real CORE_RESET_NS = 6 * APB_NS;
  localparam real LANE_RESET_NS = 8 * LANE_NS;
  localparam real APB_RESET_NS = 4 * APB_NS;

  // Each domain has left reset two edges after its pin rises; the check starts after three
  // cycles of the slowest clock and watches every edge for the window
  localparam real SETTLE_NS = 3 * APB_NS;
  localparam real WINDOW_NS = 4000.0;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  real lane_phase [4];

  initial begin
    foreach (lane_phase[lane]) begin
      lane_phase[lane] = real'($urandom_range(0, 999)) / 1000.0 * LANE_NS;
    end
  end

  always #(CORE_NS / 2) core_clk = !core_clk;
  always #(APB_NS / 2) apb_clk = !apb_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(lane_phase[lane] + 0.001);
      forever #(LANE_NS / 2) lane_clk[lane] = !lane_clk[lane];
    end
  end

  logic       core_rst_n;
  logic [3:0] lane_rst_n;
  logic       apb_rst_n;

  wire [31:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [20:0] scan_out;

  // Inputs idle and known: no APB access, no lane flags, the stream sink ready
  aisrx dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_clk0     (lane_clk[0]),
    .lane_clk1     (lane_clk[1]),
    .lane_clk2     (lane_clk[2]),
    .lane_clk3     (lane_clk[3]),
    .lane_rst_n0   (lane_rst_n[0]),
    .lane_rst_n1   (lane_rst_n[1]),
    .lane_rst_n2   (lane_rst_n[2]),
    .lane_rst_n3   (lane_rst_n[3]),
    .lane0_data    (12'd0),
    .lane1_data    (12'd0),
    .lane2_data    (12'd0),
    .lane3_data    (12'd0),
    .lane0_flag    (1'b0),
    .lane1_flag    (1'b0),
    .lane2_flag    (1'b0),
    .lane3_flag    (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (16'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  // Control outputs, sampled at every edge of their clock while checking
  bit checking = 1'b0;
  string step = "power-up";
  int unknown_stream = 0;
  int unknown_apb = 0;
  int samples = 0;

  always @(posedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({m_axis_tvalid, m_axis_tlast})) begin
        unknown_stream++;
        if (unknown_stream <= 4) begin
          $display("%t %s: m_axis_tvalid %b m_axis_tlast %b", $realtime, step, m_axis_tvalid, m_axis_tlast);
        end
      end
    end
  end

  always @(posedge apb_clk) begin
    if (checking && $isunknown({apb_pready, apb_pslverr})) begin
      unknown_apb++;
      if (unknown_apb <= 4) begin
        $display("%t %s: apb_pready %b apb_pslverr %b", $realtime, step, apb_pready, apb_pslverr);
      end
    end
  end

  task automatic check_window(string name);
    int stream_before = unknown_stream;
    int apb_before = unknown_apb;

    step = name;
    #(SETTLE_NS);
    checking = 1'b1;
    #(WINDOW_NS);
    checking = 1'b0;
    $display("%8d %8d  %6s  %s", unknown_stream - stream_before, unknown_apb - apb_before,
             (unknown_stream == stream_before && unknown_apb == apb_before) ? "ok" : "FAIL", name);
  endtask

  // The pin falls between clock edges and stays low for exactly the minimum length
  task automatic pulse_core();
    #($urandom_range(1, 999) / 100.0);
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_lane(int lane);
    #($urandom_range(1, 999) / 100.0);
    lane_rst_n[lane] = 1'b0;
    #(LANE_RESET_NS);
    lane_rst_n[lane] = 1'b1;
  endtask

  task automatic pulse_apb();
    #($urandom_range(1, 999) / 100.0);
    apb_rst_n = 1'b0;
    #(APB_RESET_NS);
    apb_rst_n = 1'b1;
  endtask

  initial begin
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    apb_rst_n = 1'b1;

    $display("stream_x    apb_x  status  reset, then the window after release");

    // A run that does not start unknown would pass without testing anything
    #(APB_NS);
    if (!$isunknown({m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr})) begin
      $error("RESET XPROP FAIL: no control output is unknown before the first reset");
    end

    // Every reset together from the unknown start, each released at its own minimum
    fork
      pulse_core();
      pulse_apb();
      for (int lane = 0; lane < 4; lane++) begin
        automatic int pin = lane;
        fork
          pulse_lane(pin);
        join_none
      end
    join
    wait fork;
    check_window("all, from unknown");

    // Each reset alone
    pulse_core();
    check_window("core_rst_n");
    for (int lane = 0; lane < 4; lane++) begin
      pulse_lane(lane);
      check_window($sformatf("lane_rst_n%0d", lane));
    end
    pulse_apb();
    check_window("apb_rst_n");

    $display("samples %0d, unknown stream controls %0d, unknown APB controls %0d", samples,
             unknown_stream, unknown_apb);
    if (unknown_stream != 0 || unknown_apb != 0) begin
      $error("RESET XPROP FAIL");
    end else begin
      $display("RESET XPROP PASS");
    end
    $finish;
  end

endmodule
