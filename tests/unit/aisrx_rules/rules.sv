// Rules of the units that no port of the receiver shows, bound into the top-level testbench
`timescale 1ns / 1ps

module aisrx_rules;

  localparam int CONTEXTS = 16;

  // FFT buffer port use per frame of 2,048 cycles: 256 filter-bank writes, 512 reads and 512
  // writes for the two passes, up to 16 context reads and 256 reads of the full vector
  localparam int FRAME_CYCLES = 2048;
  localparam int BUFFER_USE_LIMIT = 256 + 512 + 512 + 16 + 256;

  int buffer_violations = 0;
  int context_violations = 0;
  int third_violations = 0;

  function automatic void report(inout int violations, input string message);
    if (violations == 0) begin
      aisrx_tb.fail(message);
    end
    violations++;
  endfunction

  // Buffer selects over the last frame, counted at the macro's chip select
  bit buffer_selected [FRAME_CYCLES];
  int buffer_position = 0;
  int buffer_use = 0;
  int buffer_use_max = 0;

  initial begin
    foreach (buffer_selected[index]) begin
      buffer_selected[index] = 1'b0;
    end
  end

  always @(posedge aisrx_tb.core_clk) begin
    bit selected;
    selected = aisrx_tb.dut.u_fft256.u_fftbuf.u_macro.csb0 === 1'b0;
    buffer_use += int'(selected) - int'(buffer_selected[buffer_position]);
    buffer_selected[buffer_position] = selected;
    buffer_position = (buffer_position + 1) % FRAME_CYCLES;
    if (buffer_use > buffer_use_max) begin
      buffer_use_max = buffer_use;
    end
    if (buffer_use > BUFFER_USE_LIMIT) begin
      report(buffer_violations, $sformatf("FFT buffer selected in %0d of the last %0d cycles, at most %0d allowed",
                                          buffer_use, FRAME_CYCLES, BUFFER_USE_LIMIT));
    end
  end

  // HDLC contexts at their reset state in the cycle after the one in which rx_enable fell
  logic rx_enable_before = 1'b0;
  logic rx_enable_earlier = 1'b0;

  always @(posedge aisrx_tb.core_clk) begin
    if (rx_enable_earlier === 1'b1 && rx_enable_before === 1'b0) begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        if (aisrx_tb.dut.u_hdlc_rx.state[context_index] !== '0) begin
          report(context_violations, $sformatf("HDLC context %0d not cleared in the cycle after rx_enable fell",
                                               context_index));
        end
      end
    end
    rx_enable_earlier <= rx_enable_before;
    rx_enable_before <= aisrx_tb.dut.u_hdlc_rx.rx_enable;
  end

  // The slot length class follows the slot number mod 3, also after a SLOT write
  always @(posedge aisrx_tb.core_clk) begin
    logic [11:0] slot;
    logic [1:0] third;
    slot = aisrx_tb.dut.u_timebase.slot_number;
    third = aisrx_tb.dut.u_timebase.slot_third;
    if (!aisrx_tb.core_in_reset && !$isunknown({slot, third}) && 32'(third) != 32'(slot) % 3) begin
      report(third_violations, $sformatf("slot %0d has length class %0d", slot, third));
    end
  end

  final begin
    $display("rules: FFT buffer use at most %0d of %0d cycles; violations: buffer %0d, HDLC clear %0d, slot class %0d",
             buffer_use_max, FRAME_CYCLES, buffer_violations, context_violations, third_violations);
  end

endmodule

bind aisrx_tb aisrx_rules rules ();
