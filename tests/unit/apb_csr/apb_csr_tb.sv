// Unit testbench of the APB slave and the register file on asynchronous clocks
`timescale 1ns / 1fs

module apb_csr_tb;
  import aisrx_pkg::*;

  localparam real APB_HALF = 10.0;
  localparam real CORE_HALF = 4.8828125;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int TIMEOUT_CYCLES = 200;

  // Clocks and reset pins
  logic apb_clk = 1'b0;
  logic core_clk = 1'b0;
  logic apb_rst_pin_n = 1'b1;
  logic core_rst_pin_n = 1'b1;

  always #(APB_HALF) apb_clk = ~apb_clk;

  initial begin
    #3.3;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  logic apb_reset_n;
  logic core_reset_n;

  rst_sync u_apb_rst (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (apb_reset_n)
  );

  rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  // APB
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        hs_req;
  logic        hs_write;
  logic [15:0] hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        hs_err;

  // Unit side
  logic         rx_enable;
  logic         pfb_enable;
  logic         est_enable;
  logic         corr_manual;
  logic [11:0]  est_step;
  logic [63:0]  offset_manual;
  logic [63:0]  gain_manual;
  logic [63:0]  skew_manual;
  logic [63:0]  offset_est = '0;
  logic [63:0]  gain_est = '0;
  logic [63:0]  skew_est = '0;
  logic [31:0]  nco_fcw;
  logic         bsel_coef_we;
  logic [6:0]   bsel_coef_addr;
  logic [15:0]  bsel_coef_wdata;
  logic [15:0]  bsel_coef_rdata;
  logic         pfb_coef_we;
  logic         pfb_coef_re;
  logic [11:0]  pfb_coef_addr;
  logic [15:0]  pfb_coef_wdata;
  logic [15:0]  pfb_coef_rdata = '0;
  logic         pfb_coef_rvalid = 1'b0;
  logic [7:0]   fft_shift;
  logic [143:0] chan_sel;
  logic [31:0]  demod_cfg;
  logic         inject_enable;
  logic [3:0]   inject_ctx;
  logic         inject_valid;
  logic [15:0]  inject_i;
  logic [15:0]  inject_q;
  logic [3:0]   cap_tap_sel;
  logic [1:0]   cap_phase;
  logic         cap_start;
  logic         cap_active = 1'b0;
  logic         cap_ready = 1'b1;
  logic         stream_idle = 1'b1;
  logic         slot_we;
  logic [11:0]  slot_wdata;
  logic [31:0]  cycle_count = '0;
  logic [11:0]  slot_number = '0;
  logic [21:0]  slot_phase = '0;
  logic         frame_clear;
  logic [31:0]  frame_count = '0;
  logic [15:0]  frame_interval_max = '0;
  logic         fault_clear;
  logic         counter_clear;
  logic         aligned = 1'b0;
  logic [3:0]   fault_overflow = '0;
  logic [3:0]   fault_underrun = '0;
  logic         fault_misalign = 1'b0;
  logic [31:0]  first_vector_time = '0;
  logic [15:0]  align_count = '0;
  logic [15:0]  timeout_count = '0;
  logic [15:0]  msg_count = '0;
  logic [15:0]  crc_error_count = '0;
  logic [15:0]  drop_count = '0;
  logic [15:0]  abort_count = '0;

  apb_slave u_apb_slave (
    .clk        (apb_clk),
    .rst_n      (apb_reset_n),
    .core_rst_n (core_reset_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .req        (hs_req),
    .req_write  (hs_write),
    .req_addr   (hs_addr),
    .req_wdata  (hs_wdata),
    .ack        (hs_ack),
    .ack_rdata  (hs_rdata),
    .ack_err    (hs_err)
  );

  csr u_csr (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .apb_rst_n          (apb_reset_n),
    .scan_en            (1'b0),
    .req                (hs_req),
    .req_write          (hs_write),
    .req_addr           (hs_addr),
    .req_wdata          (hs_wdata),
    .ack                (hs_ack),
    .ack_rdata          (hs_rdata),
    .ack_err            (hs_err),
    .rx_enable          (rx_enable),
    .pfb_enable         (pfb_enable),
    .est_enable         (est_enable),
    .corr_manual        (corr_manual),
    .est_step           (est_step),
    .offset_manual      (offset_manual),
    .gain_manual        (gain_manual),
    .skew_manual        (skew_manual),
    .offset_est         (offset_est),
    .gain_est           (gain_est),
    .skew_est           (skew_est),
    .nco_fcw            (nco_fcw),
    .bsel_coef_we       (bsel_coef_we),
    .bsel_coef_addr     (bsel_coef_addr),
    .bsel_coef_wdata    (bsel_coef_wdata),
    .bsel_coef_rdata    (bsel_coef_rdata),
    .pfb_coef_we        (pfb_coef_we),
    .pfb_coef_re        (pfb_coef_re),
    .pfb_coef_addr      (pfb_coef_addr),
    .pfb_coef_wdata     (pfb_coef_wdata),
    .pfb_coef_rdata     (pfb_coef_rdata),
    .pfb_coef_rvalid    (pfb_coef_rvalid),
    .fft_shift          (fft_shift),
    .chan_sel           (chan_sel),
    .demod_cfg          (demod_cfg),
    .inject_enable      (inject_enable),
    .inject_ctx         (inject_ctx),
    .inject_valid       (inject_valid),
    .inject_i           (inject_i),
    .inject_q           (inject_q),
    .cap_tap_sel        (cap_tap_sel),
    .cap_phase          (cap_phase),
    .cap_start          (cap_start),
    .cap_active         (cap_active),
    .cap_ready          (cap_ready),
    .stream_idle        (stream_idle),
    .slot_we            (slot_we),
    .slot_wdata         (slot_wdata),
    .cycle_count        (cycle_count),
    .slot_number        (slot_number),
    .slot_phase         (slot_phase),
    .frame_clear        (frame_clear),
    .frame_count        (frame_count),
    .frame_interval_max (frame_interval_max),
    .fault_clear        (fault_clear),
    .counter_clear      (counter_clear),
    .aligned            (aligned),
    .fault_overflow     (fault_overflow),
    .fault_underrun     (fault_underrun),
    .fault_misalign     (fault_misalign),
    .first_vector_time  (first_vector_time),
    .align_count        (align_count),
    .timeout_count      (timeout_count),
    .msg_count          (msg_count),
    .crc_error_count    (crc_error_count),
    .drop_count         (drop_count),
    .abort_count        (abort_count)
  );

  // Band-select taps behind two register stages
  logic [15:0] bsel_mem [128];
  logic [15:0] bsel_stage;

  always_ff @(posedge core_clk) begin
    bsel_stage <= bsel_mem[bsel_coef_addr];
    bsel_coef_rdata <= bsel_stage;
    if (bsel_coef_we) begin
      bsel_mem[bsel_coef_addr] <= bsel_coef_wdata;
    end
  end

  // Prototype coefficients, answered after a random delay
  logic [15:0] pfb_mem [4096];
  int pfb_delay = -1;
  logic [11:0] pfb_read_addr;

  always_ff @(posedge core_clk) begin
    pfb_coef_rvalid <= 1'b0;
    if (pfb_coef_we) begin
      pfb_mem[pfb_coef_addr] <= pfb_coef_wdata;
    end
    if (pfb_coef_re) begin
      pfb_delay <= 1 + int'($urandom_range(0, 4));
      pfb_read_addr <= pfb_coef_addr;
    end else if (pfb_delay > 0) begin
      pfb_delay <= pfb_delay - 1;
    end else if (pfb_delay == 0) begin
      pfb_delay <= -1;
      pfb_coef_rvalid <= 1'b1;
      pfb_coef_rdata <= pfb_mem[pfb_read_addr];
    end
  end

  // Pulses seen by the units
  int seen_cap_start = 0;
  int seen_fault_clear = 0;
  int seen_counter_clear = 0;
  int seen_frame_clear = 0;
  int seen_slot_we = 0;
  int seen_inject = 0;
  int seen_bsel_we = 0;
  int seen_pfb_we = 0;
  int seen_pfb_re = 0;
  logic [11:0] last_slot;
  logic [31:0] last_inject;
  logic [8:0] pulse_before;
  int pulse_errors = 0;

  always_ff @(posedge core_clk) begin
    pulse_before <= {cap_start, fault_clear, counter_clear, frame_clear, slot_we, inject_valid,
                     bsel_coef_we, pfb_coef_we, pfb_coef_re};
    if (cap_start) seen_cap_start <= seen_cap_start + 1;
    if (fault_clear) seen_fault_clear <= seen_fault_clear + 1;
    if (counter_clear) seen_counter_clear <= seen_counter_clear + 1;
    if (frame_clear) seen_frame_clear <= seen_frame_clear + 1;
    if (slot_we) begin
      seen_slot_we <= seen_slot_we + 1;
      last_slot <= slot_wdata;
    end
    if (inject_valid) begin
      seen_inject <= seen_inject + 1;
      last_inject <= {inject_i, inject_q};
    end
    if (bsel_coef_we) seen_bsel_we <= seen_bsel_we + 1;
    if (pfb_coef_we) seen_pfb_we <= seen_pfb_we + 1;
    if (pfb_coef_re) seen_pfb_re <= seen_pfb_re + 1;
    if (core_reset_n && |(pulse_before & {cap_start, fault_clear, counter_clear, frame_clear,
        slot_we, inject_valid, bsel_coef_we, pfb_coef_we, pfb_coef_re})) begin
      $display("FAIL pulse longer than one cycle at %0t", $realtime);
      pulse_errors <= pulse_errors + 1;
    end
  end

  // Core edges from the request to ack, for every register access that does not wait for a
  // coefficient. The first edge that samples req high counts as 1.
  localparam int WRITE_ACK_EDGES = 4;
  localparam int READ_ACK_EDGES = 5;
  int req_edges = 0;
  logic ack_before = 1'b0;
  int write_acks = 0;
  int read_acks = 0;
  int latency_errors = 0;

  always_ff @(posedge core_clk) begin
    ack_before <= hs_ack;
    if (!core_reset_n || !hs_req) begin
      req_edges <= 0;
    end else if (!hs_ack) begin
      req_edges <= req_edges + 1;
    end
    if (core_reset_n && apb_reset_n && hs_req && hs_ack && !ack_before
        && (hs_write || hs_err || (hs_addr < 16'h0400 && hs_addr != 16'h0124))) begin
      if (hs_write) write_acks <= write_acks + 1;
      else read_acks <= read_acks + 1;
      if (req_edges != (hs_write ? WRITE_ACK_EDGES : READ_ACK_EDGES)) begin
        $display("FAIL access at 0x%04h (write %0b) acked at core edge %0d at %0t", hs_addr, hs_write,
                 req_edges, $realtime);
        latency_errors <= latency_errors + 1;
      end
    end
  end

  // Expected state
  logic [31:0] shadow [int];
  int want_cap_start = 0;
  int want_fault_clear = 0;
  int want_counter_clear = 0;
  int want_frame_clear = 0;
  int want_slot_we = 0;
  int want_inject = 0;
  int want_bsel_we = 0;
  int want_pfb_we = 0;
  int want_pfb_re = 0;
  logic [15:0] want_bsel [128];
  logic [15:0] want_pfb [4096];
  string check_name = "setup";
  int check_errors = 0;
  int errors = 0;
  logic abort = 1'b0;
  int wait_min [2] = '{1000, 1000};
  int wait_max [2] = '{0, 0};
  int took_effect = 0;
  int cut_off = 0;

  function automatic void fail(string text);
    $display("FAIL [%s] %s at %0t", check_name, text, $realtime);
    errors++;
    check_errors++;
  endfunction

  function automatic void reset_shadow();
    shadow.delete();
    shadow[14'h001] = 32'h0;
    shadow[14'h010] = 32'hBCC;
    for (int lane = 0; lane < 4; lane++) begin
      shadow[14'h014 + 4 * lane] = 32'h0;
      shadow[14'h015 + 4 * lane] = 32'h4000;
      shadow[14'h016 + 4 * lane] = 32'h0;
    end
    shadow[14'h040] = 32'h63600000;
    shadow[14'h042] = 32'h44;
    shadow[14'h043] = 32'h00100172;
    shadow[14'h044] = 32'h0;
    shadow[14'h046] = 32'h0;
    shadow[14'h048] = 32'h0;
    for (int c = 0; c < 16; c++) begin
      shadow[14'h080 + c] = 32'h0;
    end
  endfunction

  function automatic logic [31:0] field_mask(int word);
    if (word == 14'h001) return 32'hF;
    if (word == 14'h010) return 32'hFFF;
    if (word >= 14'h014 && word < 14'h024) return 32'hFFFF;
    if (word == 14'h040 || word == 14'h043) return 32'hFFFF_FFFF;
    if (word == 14'h042) return 32'hFF;
    if (word == 14'h044) return 32'h10F;
    if (word == 14'h046) return 32'h3F;
    if (word == 14'h048) return 32'hFFF;
    if (word >= 14'h080 && word < 14'h090) return 32'h1FF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] ro_value(int word);
    case (word)
      14'h000: return 32'h41495352;
      14'h003: return {28'd0, stream_idle, cap_ready, cap_active, aligned};
      14'h004: return {23'd0, fault_misalign, fault_underrun, fault_overflow};
      14'h005: return first_vector_time;
      14'h006: return {16'd0, align_count};
      14'h007: return {16'd0, timeout_count};
      14'h008: return cycle_count;
      14'h009: return {20'd0, slot_number};
      14'h00A: return {10'd0, slot_phase};
      14'h00B: return frame_count;
      14'h00C: return {16'd0, frame_interval_max};
      14'h041: return BAND_TAPS;
      14'h050: return {16'd0, msg_count};
      14'h051: return {16'd0, crc_error_count};
      14'h052: return {16'd0, drop_count};
      14'h053: return {16'd0, abort_count};
      default: begin
      end
    endcase
    for (int lane = 0; lane < 4; lane++) begin
      if (word == 14'h024 + 4 * lane) return {16'd0, offset_est[16*lane +: 16]};
      if (word == 14'h025 + 4 * lane) return {16'd0, gain_est[16*lane +: 16]};
      if (word == 14'h026 + 4 * lane) return {16'd0, skew_est[16*lane +: 16]};
    end
    return 32'h0;
  endfunction

  int ro_words [$];

  function automatic void list_ro_words();
    ro_words = '{14'h000, 14'h003, 14'h004, 14'h005, 14'h006, 14'h007, 14'h008, 14'h00A,
                 14'h00B, 14'h00C, 14'h041, 14'h050, 14'h051, 14'h052, 14'h053};
    for (int lane = 0; lane < 4; lane++) begin
      ro_words.push_back(14'h024 + 4 * lane);
      ro_words.push_back(14'h025 + 4 * lane);
      ro_words.push_back(14'h026 + 4 * lane);
    end
  endfunction

  // Unit-side view of every RW register against the shadow
  function automatic void check_ports();
    if ({corr_manual, est_enable, pfb_enable, rx_enable} != shadow[14'h001][3:0]) fail("CTRL outputs");
    if (est_step != shadow[14'h010][11:0]) fail("EST_STEP output");
    for (int lane = 0; lane < 4; lane++) begin
      if (offset_manual[16*lane +: 16] != shadow[14'h014 + 4 * lane][15:0]) fail("OFFSET_MAN output");
      if (gain_manual[16*lane +: 16] != shadow[14'h015 + 4 * lane][15:0]) fail("GAIN_MAN output");
      if (skew_manual[16*lane +: 16] != shadow[14'h016 + 4 * lane][15:0]) fail("SKEW_MAN output");
    end
    if (nco_fcw != shadow[14'h040]) fail("NCO_FCW output");
    if (fft_shift != shadow[14'h042][7:0]) fail("FFT_SHIFT output");
    if (demod_cfg != shadow[14'h043]) fail("DEMOD_CFG output");
    if ({inject_enable, inject_ctx} != {shadow[14'h044][8], shadow[14'h044][3:0]}) fail("INJECT_CTRL outputs");
    if ({cap_phase, cap_tap_sel} != shadow[14'h046][5:0]) fail("CAPTURE outputs");
    if (pfb_coef_addr != shadow[14'h048][11:0]) fail("PFB_COEF_ADDR output");
    for (int c = 0; c < 16; c++) begin
      if (chan_sel[9*c +: 9] != shadow[14'h080 + c][8:0]) fail("CHAN_SEL output");
    end
  endfunction

  function automatic void check_pulses();
    if (seen_cap_start != want_cap_start) fail($sformatf("cap_start pulses %0d, want %0d", seen_cap_start, want_cap_start));
    if (seen_fault_clear != want_fault_clear) fail("fault_clear pulses");
    if (seen_counter_clear != want_counter_clear) fail("counter_clear pulses");
    if (seen_frame_clear != want_frame_clear) fail("frame_clear pulses");
    if (seen_slot_we != want_slot_we) fail("slot_we pulses");
    if (seen_inject != want_inject) fail("inject_valid pulses");
    if (seen_bsel_we != want_bsel_we) fail("bsel_coef_we pulses");
    if (seen_pfb_we != want_pfb_we) fail("pfb_coef_we pulses");
    if (seen_pfb_re != want_pfb_re) fail("pfb_coef_re pulses");
  endfunction

  // APB master
  logic [31:0] read_data;
  logic read_err;

  task automatic apb_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    int waited = 0;
    @(posedge apb_clk);
    #1;
    if (abort) return;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(posedge apb_clk);
    #1;
    if (abort) return;
    penable = 1'b1;
    forever begin
      @(negedge apb_clk);
      if (abort) return;
      if (pready) break;
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("APB timeout at 0x%04h", addr));
        $fatal(1, "APB hang");
      end
    end
    read_data = prdata;
    read_err = pslverr;
    if (!pslverr && addr < 16'h0400 && addr != 16'h0124) begin
      if (waited < wait_min[write]) wait_min[write] = waited;
      if (waited > wait_max[write]) wait_max[write] = waited;
    end
    @(posedge apb_clk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Let pulses and counters settle in the core domain
  task automatic settle();
    repeat (12) @(posedge core_clk);
  endtask

  task automatic expect_write(input int word, input logic [31:0] value, input logic want_err);
    apb_access(1'b1, 16'(word << 2), value);
    if (read_err != want_err) fail($sformatf("write 0x%04h err %0b, want %0b", word << 2, read_err, want_err));
  endtask

  task automatic expect_read(input int word, input logic [31:0] value, input logic want_err);
    apb_access(1'b0, 16'(word << 2), 32'h0);
    if (read_err != want_err) fail($sformatf("read 0x%04h err %0b, want %0b", word << 2, read_err, want_err));
    if (read_data != value) fail($sformatf("read 0x%04h gave 0x%08h, want 0x%08h", word << 2, read_data, value));
  endtask

  // A read with PWDATA driven, which the slave must ignore
  task automatic expect_read_pwdata(input int word, input logic [31:0] wdata, input logic [31:0] value,
                                    input logic want_err);
    apb_access(1'b0, 16'(word << 2), wdata);
    if (read_err != want_err) begin
      fail($sformatf("read 0x%04h with PWDATA 0x%08h err %0b, want %0b", word << 2, wdata, read_err, want_err));
    end
    if (read_data != value) begin
      fail($sformatf("read 0x%04h with PWDATA 0x%08h gave 0x%08h, want 0x%08h", word << 2, wdata, read_data, value));
    end
  endtask

  // Write an RW register and follow it in the shadow
  task automatic write_rw(input int word, input logic [31:0] value);
    expect_write(word, value, 1'b0);
    shadow[word] = value & field_mask(word);
  endtask

  task automatic start_check(input string name);
    check_name = name;
    check_errors = 0;
  endtask

  task automatic end_check();
    settle();
    check_ports();
    check_pulses();
    if (check_errors == 0) begin
      $display("CHECK %s: pass", check_name);
    end else begin
      $display("CHECK %s: FAIL (%0d)", check_name, check_errors);
    end
  endtask

  task automatic randomize_status();
    offset_est = {$urandom, $urandom};
    gain_est = {$urandom, $urandom};
    skew_est = {$urandom, $urandom};
    stream_idle = 1'($urandom);
    aligned = 1'($urandom);
    fault_overflow = 4'($urandom);
    fault_underrun = 4'($urandom);
    fault_misalign = 1'($urandom);
    first_vector_time = $urandom;
    align_count = 16'($urandom);
    timeout_count = 16'($urandom);
    cycle_count = $urandom;
    slot_number = 12'($urandom_range(0, 2249));
    slot_phase = 22'($urandom);
    frame_count = $urandom;
    frame_interval_max = 16'($urandom);
    msg_count = 16'($urandom);
    crc_error_count = 16'($urandom);
    drop_count = 16'($urandom);
    abort_count = 16'($urandom);
  endtask

  task automatic core_reset_pulse();
    core_rst_pin_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge apb_clk);
    #2.1;
    core_rst_pin_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    apb_rst_pin_n = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #1;
    apb_rst_pin_n = 1'b1;
  endtask

  task automatic reset_expectations();
    reset_shadow();
    want_cap_start = seen_cap_start;
    want_fault_clear = seen_fault_clear;
    want_counter_clear = seen_counter_clear;
    want_frame_clear = seen_frame_clear;
    want_slot_we = seen_slot_we;
    want_inject = seen_inject;
    want_bsel_we = seen_bsel_we;
    want_pfb_we = seen_pfb_we;
    want_pfb_re = seen_pfb_re;
  endtask

  // Checks
  task automatic check_reset_values();
    start_check("reset values");
    randomize_status();
    foreach (shadow[word]) begin
      expect_read(word, shadow[word], 1'b0);
    end
    foreach (ro_words[k]) begin
      expect_read(ro_words[k], ro_value(ro_words[k]), 1'b0);
    end
    expect_read(14'h002, 32'h0, 1'b0);
    expect_read(14'h045, 32'h0, 1'b0);
    expect_read(14'h009, ro_value(14'h009), 1'b0);
    end_check();
  endtask

  task automatic check_read_write();
    logic [31:0] value;
    start_check("read and write");
    for (int pass = 0; pass < 3; pass++) begin
      foreach (shadow[word]) begin
        value = (pass == 0) ? 32'hFFFF_FFFF : ((pass == 1) ? 32'h0 : $urandom);
        if (word == 14'h046 && value[3:0] > 4'd6) value[3:0] = 4'd6;
        write_rw(word, value);
        check_ports();
      end
      foreach (shadow[word]) begin
        expect_read(word, shadow[word], 1'b0);
      end
    end

    write_rw(14'h001, 32'h0);

    // Pulses and their data
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      expect_write(14'h002, 32'(1 << bit_index), 1'b0);
      if (bit_index == 0) want_cap_start++;
      if (bit_index == 1) want_fault_clear++;
      if (bit_index == 2) want_counter_clear++;
      if (bit_index == 3) want_frame_clear++;
      settle();
      check_pulses();
    end
    expect_write(14'h002, 32'hF, 1'b0);
    want_cap_start++;
    want_fault_clear++;
    want_counter_clear++;
    want_frame_clear++;
    expect_write(14'h009, 32'd2249, 1'b0);
    want_slot_we++;
    settle();
    if (last_slot != 12'd2249) fail("slot_wdata");
    expect_write(14'h009, 32'hFFFF_F000, 1'b0);
    want_slot_we++;
    settle();
    if (last_slot != 12'd0) fail("slot_wdata upper bits");
    expect_write(14'h045, 32'h8001_7FFE, 1'b0);
    want_inject++;
    settle();
    if (last_inject != 32'h8001_7FFE) fail("inject_i and inject_q");

    // Band-select taps through the unit
    for (int k = 0; k < BAND_TAPS; k++) begin
      want_bsel[k] = 16'($urandom);
      expect_write(14'h100 + k, {16'hA5A5, want_bsel[k]}, 1'b0);
      want_bsel_we++;
    end
    for (int k = 0; k < BAND_TAPS; k++) begin
      expect_read(14'h100 + k, {16'd0, want_bsel[k]}, 1'b0);
    end

    // Prototype coefficients with auto-increment
    write_rw(14'h048, 32'hFFE);
    for (int k = 0; k < 4; k++) begin
      want_pfb[12'(12'hFFE + k)] = 16'($urandom);
      expect_write(14'h049, {16'h0, want_pfb[12'(12'hFFE + k)]}, 1'b0);
      want_pfb_we++;
      shadow[14'h048] = {20'd0, 12'(12'hFFE + k + 1)};
    end
    write_rw(14'h048, 32'hFFE);
    for (int k = 0; k < 4; k++) begin
      expect_read(14'h049, {16'd0, want_pfb[12'(12'hFFE + k)]}, 1'b0);
      want_pfb_re++;
      shadow[14'h048] = {20'd0, 12'(12'hFFE + k + 1)};
    end
    expect_read(14'h048, 32'h002, 1'b0);
    end_check();
  endtask

  task automatic check_unknown_address();
    start_check("PSLVERR unknown address");
    for (int word = 0; word < 16384; word++) begin
      if (shadow.exists(word)) continue;
      if (word inside {14'h002, 14'h009, 14'h045, 14'h049}) continue;
      if (word >= 14'h100 && word < 14'h100 + BAND_TAPS) continue;
      if (ro_value(word) != 0 || word == 14'h000) continue;
      if (word inside {ro_words}) continue;
      if (word < 14'h200 || (word % 97) == 0) begin
        expect_write(word, $urandom, 1'b1);
        expect_read(word, 32'h0, 1'b1);
      end
    end
    end_check();
  endtask

  task automatic check_read_only_write();
    start_check("PSLVERR read-only write");
    foreach (ro_words[k]) begin
      expect_write(ro_words[k], $urandom, 1'b1);
    end
    end_check();
  endtask

  task automatic check_pfb_enable_rule();
    start_check("PSLVERR PFB_COEF_DATA while PFB_EN");
    write_rw(14'h001, 32'h2);
    expect_write(14'h049, 32'h1234, 1'b1);
    expect_read(14'h049, 32'h0, 1'b1);
    write_rw(14'h001, 32'h0);
    expect_write(14'h049, 32'h1234, 1'b0);
    want_pfb_we++;
    want_pfb[shadow[14'h048][11:0]] = 16'h1234;
    shadow[14'h048] = {20'd0, 12'(shadow[14'h048] + 1)};
    end_check();
  endtask

  task automatic check_capture_start_rule();
    start_check("PSLVERR CAPTURE_START without CAPTURE_READY");
    cap_ready = 1'b0;
    expect_write(14'h002, 32'h1, 1'b1);
    expect_write(14'h002, 32'h9, 1'b1);
    expect_write(14'h002, 32'h8, 1'b0);
    want_frame_clear++;
    cap_ready = 1'b1;
    expect_write(14'h002, 32'h1, 1'b0);
    want_cap_start++;
    end_check();
  endtask

  task automatic check_rx_enable_rule();
    start_check("PSLVERR RX_EN rise while capture active");
    write_rw(14'h001, 32'h0);
    cap_active = 1'b1;
    expect_write(14'h001, 32'h1, 1'b1);
    expect_write(14'h001, 32'hF, 1'b1);
    write_rw(14'h001, 32'h4);
    cap_active = 1'b0;
    write_rw(14'h001, 32'h1);
    cap_active = 1'b1;
    write_rw(14'h001, 32'h3);
    cap_active = 1'b0;
    write_rw(14'h001, 32'h0);
    end_check();
  endtask

  task automatic check_slot_rule();
    start_check("PSLVERR SLOT above 2249");
    expect_write(14'h009, 32'd2250, 1'b1);
    expect_write(14'h009, 32'hFFF, 1'b1);
    expect_write(14'h009, 32'd2249, 1'b0);
    want_slot_we++;
    end_check();
  endtask

  task automatic check_capture_rule();
    start_check("PSLVERR CAPTURE tap and active");
    expect_write(14'h046, 32'h07, 1'b1);
    expect_write(14'h046, 32'h0F, 1'b1);
    write_rw(14'h046, 32'h36);
    cap_active = 1'b1;
    expect_write(14'h046, 32'h01, 1'b1);
    cap_active = 1'b0;
    write_rw(14'h046, 32'h01);
    end_check();
  endtask

  task automatic check_bsel_rule();
    start_check("PSLVERR BSEL_COEF beyond BAND_TAPS-1");
    for (int k = BAND_TAPS; k < 128; k++) begin
      expect_write(14'h100 + k, 32'h5555, 1'b1);
      expect_read(14'h100 + k, 32'h0, 1'b1);
    end
    end_check();
  endtask

  task automatic check_read_pwdata();
    logic [31:0] wdata;
    start_check("reads ignore PWDATA");
    randomize_status();

    // Every readable register with all ones, rule-breaking and random PWDATA
    for (int pass = 0; pass < 4; pass++) begin
      foreach (shadow[word]) begin
        wdata = (pass == 0) ? 32'hFFFF_FFFF : ((pass == 1) ? 32'hFFF : ((pass == 2) ? 32'h7 : $urandom));
        expect_read_pwdata(word, wdata, shadow[word], 1'b0);
      end
      foreach (ro_words[k]) begin
        expect_read_pwdata(ro_words[k], $urandom, ro_value(ro_words[k]), 1'b0);
      end
      wdata = (pass == 0) ? 32'hFFFF_FFFF : ((pass == 1) ? 32'd2250 : $urandom);
      expect_read_pwdata(14'h009, wdata, ro_value(14'h009), 1'b0);
      expect_read_pwdata(14'h002, (pass == 0) ? 32'hFFFF_FFFF : $urandom, 32'h0, 1'b0);
      expect_read_pwdata(14'h045, (pass == 0) ? 32'hFFFF_FFFF : $urandom, 32'h0, 1'b0);
    end

    // Coefficient reads that wait for their data
    for (int k = 0; k < BAND_TAPS; k++) begin
      expect_read_pwdata(14'h100 + k, (k == 0) ? 32'hFFFF_FFFF : $urandom, {16'd0, want_bsel[k]}, 1'b0);
    end
    write_rw(14'h048, 32'hFFE);
    for (int k = 0; k < 2; k++) begin
      expect_read_pwdata(14'h049, (k == 0) ? 32'hFFFF_FFFF : $urandom, {16'd0, want_pfb[12'(12'hFFE + k)]}, 1'b0);
      want_pfb_re++;
      shadow[14'h048] = {20'd0, 12'(12'hFFE + k + 1)};
    end

    // During a capture, with PWDATA that would break each write rule
    write_rw(14'h001, 32'h0);
    write_rw(14'h046, 32'h25);
    cap_active = 1'b1;
    cap_ready = 1'b0;
    expect_read_pwdata(14'h001, 32'hFFFF_FFFF, shadow[14'h001], 1'b0);
    expect_read_pwdata(14'h001, 32'h1, shadow[14'h001], 1'b0);
    expect_read_pwdata(14'h002, 32'hFFFF_FFFF, 32'h0, 1'b0);
    expect_read_pwdata(14'h002, 32'h1, 32'h0, 1'b0);
    expect_read_pwdata(14'h009, 32'hFFF, ro_value(14'h009), 1'b0);
    expect_read_pwdata(14'h046, 32'h0, 32'h25, 1'b0);
    expect_read_pwdata(14'h046, 32'hFFFF_FFFF, 32'h25, 1'b0);
    expect_read_pwdata(14'h046, $urandom, 32'h25, 1'b0);
    expect_read_pwdata(14'h003, 32'hFFFF_FFFF, ro_value(14'h003), 1'b0);

    // The same rules still refuse writes
    expect_write(14'h001, 32'h1, 1'b1);
    expect_write(14'h002, 32'h1, 1'b1);
    expect_write(14'h046, 32'h01, 1'b1);
    cap_active = 1'b0;
    cap_ready = 1'b1;

    // Reads that are refused whatever PWDATA holds
    write_rw(14'h001, 32'h2);
    expect_read_pwdata(14'h049, 32'h0, 32'h0, 1'b1);
    expect_read_pwdata(14'h049, 32'hFFFF_FFFF, 32'h0, 1'b1);
    write_rw(14'h001, 32'h0);
    expect_read_pwdata(14'h047, 32'hFFFF_FFFF, 32'h0, 1'b1);
    expect_read_pwdata(14'h00D, $urandom, 32'h0, 1'b1);
    expect_read_pwdata(14'h100 + BAND_TAPS, 32'hFFFF_FFFF, 32'h0, 1'b1);
    expect_read_pwdata(14'h3FFF, $urandom, 32'h0, 1'b1);
    end_check();
  endtask

  task automatic check_core_in_reset();
    start_check("PSLVERR while core in reset");
    core_rst_pin_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge apb_clk);
    expect_write(14'h040, 32'hDEAD_BEEF, 1'b1);
    expect_read(14'h000, 32'h0, 1'b1);
    expect_write(14'h002, 32'hF, 1'b1);
    #2.1;
    core_rst_pin_n = 1'b1;
    reset_expectations();
    repeat (CORE_RESET_CYCLES) @(posedge apb_clk);
    expect_read(14'h000, 32'h41495352, 1'b0);
    end_check();
  endtask

  // One access with a reset of either domain started a given number of cycles after its setup
  // phase. The APB master is reset with its side and drops the access.
  task automatic reset_during_access(input logic apb_side, input int delay, input int kind);
    logic [31:0] old_nco;
    logic [31:0] new_value;
    logic [11:0] old_pfb_addr;
    int word;
    int old_pfb_we;
    int old_inject;
    int old_frame_clear;

    old_pfb_we = seen_pfb_we;
    old_inject = seen_inject;
    old_frame_clear = seen_frame_clear;
    old_nco = shadow[14'h040];
    old_pfb_addr = shadow[14'h048][11:0];
    new_value = $urandom;
    case (kind)
      0: word = 14'h040;
      1: word = 14'h049;
      2: word = 14'h045;
      default: begin
        word = 14'h002;
        new_value = 32'h8;
      end
    endcase

    abort = 1'b0;
    fork
      apb_access(1'b1, 16'(word << 2), new_value);
      begin
        @(posedge apb_clk);
        if (apb_side) begin
          repeat (delay) @(posedge apb_clk);
          #1.7;
          apb_rst_pin_n = 1'b0;
          abort = 1'b1;
          psel = 1'b0;
          penable = 1'b0;
          repeat (APB_RESET_CYCLES) @(posedge apb_clk);
          #1;
          apb_rst_pin_n = 1'b1;
        end else begin
          repeat (delay) @(posedge core_clk);
          #0.9;
          core_reset_pulse();
        end
      end
    join
    abort = 1'b0;

    // At most one effect, with the access's own data
    if (!apb_side) begin
      // First cycle after the core reset: served or refused
      apb_access(1'b0, 16'h0000, 32'h0);
      if (!(read_err == 1'b1 && read_data == 32'h0) && !(read_err == 1'b0 && read_data == 32'h41495352)) begin
        fail("access right after the core reset");
      end
    end
    settle();
    settle();
    if (apb_side && nco_fcw != old_nco && !(kind == 0 && nco_fcw == new_value)) begin
      fail($sformatf("NCO_FCW holds 0x%08h", nco_fcw));
    end
    if (seen_pfb_we - old_pfb_we > 1) fail("pfb_coef_we pulsed twice for one access");
    if (seen_inject - old_inject > 1) fail("inject_valid pulsed twice for one access");
    if (seen_frame_clear - old_frame_clear > 1) fail("frame_clear pulsed twice for one access");
    if (seen_inject != old_inject && last_inject != new_value) fail("inject sample differs from the access");
    if (seen_pfb_we != old_pfb_we && pfb_mem[old_pfb_addr] != 16'(new_value)) fail("prototype write differs from the access");
    if (kind != 1 && seen_pfb_we != old_pfb_we) fail("prototype write that no access made");
    if (kind != 2 && seen_inject != old_inject) fail("inject sample that no access made");
    if (kind != 3 && seen_frame_clear != old_frame_clear) fail("frame_clear that no access made");

    if ((apb_side && nco_fcw != old_nco) || seen_pfb_we != old_pfb_we || seen_inject != old_inject
        || seen_frame_clear != old_frame_clear) begin
      took_effect++;
    end else begin
      cut_off++;
    end
    if (apb_side) begin
      shadow[14'h040] = nco_fcw;
      if (seen_pfb_we != old_pfb_we) begin
        if (pfb_coef_addr != old_pfb_addr + 12'd1) fail("PFB_COEF_ADDR not advanced with its write");
        want_pfb[old_pfb_addr] = 16'(new_value);
      end
      shadow[14'h048] = {20'd0, pfb_coef_addr};
      want_pfb_we = seen_pfb_we;
      want_inject = seen_inject;
      want_frame_clear = seen_frame_clear;
    end else begin
      reset_expectations();
      repeat (CORE_RESET_CYCLES) @(posedge apb_clk);
    end
    check_ports();
    check_pulses();

    // The next access in the first cycle after the reset
    write_rw(14'h080 + (delay % 16), {23'd0, 9'(delay + kind)});
    expect_read(14'h080 + (delay % 16), {23'd0, 9'(delay + kind)}, 1'b0);
  endtask

  task automatic check_apb_reset_sweep();
    start_check("APB reset at every cycle of a transfer");
    for (int kind = 0; kind < 4; kind++) begin
      for (int delay = 0; delay < 16; delay++) begin
        reset_during_access(1'b1, delay, kind);
      end
    end
    $display("APB reset sweep: %0d accesses took effect, %0d did not", took_effect, cut_off);
    took_effect = 0;
    cut_off = 0;
    end_check();
  endtask

  task automatic check_core_reset_sweep();
    start_check("core reset at every cycle of a transfer");
    for (int kind = 0; kind < 4; kind++) begin
      for (int delay = 0; delay < 60; delay++) begin
        reset_during_access(1'b0, delay, kind);
      end
    end
    $display("core reset sweep: %0d accesses took effect, %0d did not", took_effect, cut_off);
    end_check();
  endtask

  task automatic check_latency();
    start_check("handshake latency");
    if (write_acks == 0 || read_acks == 0) fail("no register write or read seen");
    if (latency_errors != 0) fail($sformatf("%0d accesses acked at the wrong edge", latency_errors));
    $display("ack at core edge %0d for %0d writes, %0d for %0d reads", WRITE_ACK_EDGES, write_acks,
             READ_ACK_EDGES, read_acks);
    end_check();
  endtask

  // Watchdog
  initial begin
    #20ms;
    $fatal(1, "watchdog");
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    list_ro_words();
    reset_shadow();
    for (int k = 0; k < 128; k++) bsel_mem[k] = 16'h0;
    for (int k = 0; k < 4096; k++) pfb_mem[k] = 16'h0;

    // Pins start high so that the reset has an edge to act on
    repeat (3) @(posedge apb_clk);
    apb_rst_pin_n = 1'b0;
    core_rst_pin_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge apb_clk);
    apb_rst_pin_n = 1'b1;
    core_rst_pin_n = 1'b1;
    repeat (6) @(posedge apb_clk);

    check_reset_values();
    check_read_write();
    check_unknown_address();
    check_read_only_write();
    check_pfb_enable_rule();
    check_capture_start_rule();
    check_rx_enable_rule();
    check_slot_rule();
    check_capture_rule();
    check_bsel_rule();
    check_read_pwdata();
    check_core_in_reset();
    check_apb_reset_sweep();
    check_core_reset_sweep();
    check_latency();

    $display("APB access phase: writes %0d to %0d cycles, reads %0d to %0d cycles", wait_min[1] + 1,
             wait_max[1] + 1, wait_min[0] + 1, wait_max[0] + 1);
    errors += pulse_errors;
    if (errors == 0) begin
      $display("UNIT PASS apb_csr");
    end else begin
      $display("UNIT FAIL apb_csr: %0d errors", errors);
      $fatal(1, "failed");
    end
    $finish;
  end

endmodule
