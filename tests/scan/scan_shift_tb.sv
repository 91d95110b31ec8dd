// Scan shift through every chain of a netlist with stitched chains
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 40.0;
  // Bits checked at scan_out behind each chain's length
  localparam int CHECKED_BITS = 96;

  int longest;

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
  end

  // Clocks, one phase for every root
  logic clock = 1'b1;

  always #(PERIOD_NS / 2) clock = !clock;

  // Shift mode, resets held inactive
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  aisrx dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .lane_clk0     (clock),
    .lane_clk1     (clock),
    .lane_clk2     (clock),
    .lane_clk3     (clock),
    .lane_rst_n0   (1'b1),
    .lane_rst_n1   (1'b1),
    .lane_rst_n2   (1'b1),
    .lane_rst_n3   (1'b1),
    .lane0_data    (12'd0),
    .lane1_data    (12'd0),
    .lane2_data    (12'd0),
    .lane3_data    (12'd0),
    .lane0_flag    (1'b0),
    .lane1_flag    (1'b0),
    .lane2_flag    (1'b0),
    .lane3_flag    (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .apb_clk       (clock),
    .apb_rst_n     (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (16'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Pattern: one 32-bit LFSR per chain, seeded by its number
  function automatic logic [31:0] next_state(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  logic [31:0] state [CHAINS];
  bit   sent [CHAINS][$];
  int   errors [CHAINS];
  int   checked [CHAINS];

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h01000193);
      errors[chain] = 0;
      checked[chain] = 0;
    end
    if ($bits(dut.scan_out) != CHAINS) begin
      $error("the netlist has %0d scan outputs, the chain table %0d chains", $bits(dut.scan_out), CHAINS);
    end
  end

  // A bit goes in at each falling edge and is taken at the next rising edge. After rising edge
  // e, scan_out shows the bit that went in before edge e - length + 1.
  int edges = 0;

  always @(negedge clock) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= CHAIN_LENGTH[chain]) begin
        automatic bit expected = sent[chain][edges - CHAIN_LENGTH[chain]];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 4) begin
            $display("chain %0d (%s): after edge %0d scan_out is %b, %b expected",
                     chain, CHAIN_CLOCK[chain], edges, scan_out[chain], expected);
          end
        end
      end
      state[chain] = next_state(state[chain]);
      scan_in[chain] = state[chain][0];
      sent[chain].push_back(state[chain][0]);
    end
  end

  always @(posedge clock) begin
    edges++;
  end

  initial begin
    int failed;

    wait (longest > 0);
    repeat (longest + CHECKED_BITS + 1) @(negedge clock);
    failed = 0;
    $display("chain   length  checked   errors  status  clock");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit ok = errors[chain] == 0 && checked[chain] >= CHECKED_BITS;
      $display("%5d %8d %8d %8d  %6s  %s", chain, CHAIN_LENGTH[chain], checked[chain], errors[chain],
               ok ? "ok" : "FAIL", CHAIN_CLOCK[chain]);
      if (!ok) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
