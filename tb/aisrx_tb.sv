// Top-level testbench of the receiver, driving only the block's ports
`timescale 1ns / 1ps

module aisrx_tb;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_COMMAND = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_INGRESS_FAULT = 16'h0010;
  localparam logic [15:0] REG_FIRST_VECTOR_TIME = 16'h0014;
  localparam logic [15:0] REG_ALIGN_COUNT = 16'h0018;
  localparam logic [15:0] REG_TIMEOUT_COUNT = 16'h001C;
  localparam logic [15:0] REG_CYCLE = 16'h0020;
  localparam logic [15:0] REG_SLOT = 16'h0024;
  localparam logic [15:0] REG_SLOT_PHASE = 16'h0028;
  localparam logic [15:0] REG_FRAME_COUNT = 16'h002C;
  localparam logic [15:0] REG_FRAME_INTERVAL_MAX = 16'h0030;
  localparam logic [15:0] REG_EST_STEP = 16'h0040;
  localparam logic [15:0] REG_OFFSET_MAN = 16'h0050;
  localparam logic [15:0] REG_GAIN_MAN = 16'h0054;
  localparam logic [15:0] REG_SKEW_MAN = 16'h0058;
  localparam logic [15:0] REG_OFFSET_EST = 16'h0090;
  localparam logic [15:0] REG_GAIN_EST = 16'h0094;
  localparam logic [15:0] REG_SKEW_EST = 16'h0098;
  localparam logic [15:0] REG_NCO_FCW = 16'h0100;
  localparam logic [15:0] REG_BSEL_TAPS = 16'h0104;
  localparam logic [15:0] REG_FFT_SHIFT = 16'h0108;
  localparam logic [15:0] REG_DEMOD_CFG = 16'h010C;
  localparam logic [15:0] REG_INJECT_CTRL = 16'h0110;
  localparam logic [15:0] REG_INJECT_SAMPLE = 16'h0114;
  localparam logic [15:0] REG_CAPTURE = 16'h0118;
  localparam logic [15:0] REG_PFB_COEF_ADDR = 16'h0120;
  localparam logic [15:0] REG_PFB_COEF_DATA = 16'h0124;
  localparam logic [15:0] REG_MSG_COUNT = 16'h0140;
  localparam logic [15:0] REG_CRC_ERROR_COUNT = 16'h0144;
  localparam logic [15:0] REG_DROP_COUNT = 16'h0148;
  localparam logic [15:0] REG_ABORT_COUNT = 16'h014C;
  localparam logic [15:0] REG_CHAN_SEL = 16'h0200;
  localparam logic [15:0] REG_BSEL_COEF = 16'h0400;

  localparam logic [31:0] ID_VALUE = 32'h41495352;
  localparam logic [31:0] NCO_FCW_RESET = 32'h63600000;
  localparam logic [31:0] EST_STEP_RESET = 32'hBCC;
  localparam logic [31:0] FFT_SHIFT_RESET = 32'h44;
  localparam logic [31:0] DEMOD_CFG_RESET = 32'h00100172;

  // Control bits
  localparam int CTRL_RX_EN = 0;
  localparam int CTRL_PFB_EN = 1;
  localparam int CTRL_EST_EN = 2;
  localparam int CTRL_CORR_MANUAL = 3;
  localparam logic [31:0] CMD_CAPTURE_START = 32'h1;
  localparam logic [31:0] CMD_FAULT_CLEAR = 32'h2;
  localparam logic [31:0] CMD_COUNTER_CLEAR = 32'h4;
  localparam logic [31:0] CMD_FRAME_CLEAR = 32'h8;
  localparam int STATUS_ALIGNED = 0;
  localparam int STATUS_CAPTURE_ACTIVE = 1;
  localparam int STATUS_CAPTURE_READY = 2;
  localparam int STATUS_STREAM_IDLE = 3;

  // Sizes the bench relies on
  localparam int BAND_TAPS = aisrx_pkg::BAND_TAPS;
  localparam int FLAG_INTERVAL = 256;
  localparam longint LANE_INPUT_DELAY_PS = 2500;
  localparam longint EDGE_CLEARANCE_PS = 500;
  localparam int MAX_SKEW_WORDS = 8;
  localparam int LATENCY_LIMIT = 8;
  localparam int CAPTURE_WORDS = 512;

  // Minimum reset pulses: the core reset in time (six APB cycles), the others in their own cycles
  localparam longint CORE_RESET_PS = 120000;
  localparam int LANE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam longint APB_RESET_PS = APB_RESET_CYCLES * 20000;

  // Reset kinds of the reset rounds: the core, lanes 0 to 3 as kinds 1 to 4, the APB, all together
  localparam int KIND_CORE = 0;
  localparam int KIND_APB = 5;
  localparam int KIND_ALL = 6;
  localparam int KINDS = 7;

  // Run control
  string test_name = "workload";
  int unsigned seed = 1;
  int drift_span_ps = 8800;
  real period_ns = 9.765625;
  int error_count = 0;
  longint deadline_ps = 0;

  // Clocks in whole picoseconds, so every lane clock stays locked to the core clock
  longint half_ps = 4883;
  longint period_ps = 9766;
  bit clocks_ready = 0;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [3:0] lane_clk = '0;

  // At power-up test_mode passes the reset pins straight to the domain resets until the
  // synchronizers hold them, so no clock edge sees an unknown reset in a four-state simulator.
  // The pins fall before the first clock edge, because Verilator starts at zero and an
  // asynchronous reset that is low from the start never acts on a register with a gated clock.
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic [3:0] lane_rst_n = '1;
  logic test_mode = 1'b1;

  // Lane pins
  logic [11:0] lane_data [4];
  logic [3:0] lane_flag = '0;

  // APB pins
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Stream pins
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;

  logic [20:0] scan_out;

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
    .lane0_data    (lane_data[0]),
    .lane1_data    (lane_data[1]),
    .lane2_data    (lane_data[2]),
    .lane3_data    (lane_data[3]),
    .lane0_flag    (lane_flag[0]),
    .lane1_flag    (lane_flag[1]),
    .lane2_flag    (lane_flag[2]),
    .lane3_flag    (lane_flag[3]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  // Bench random numbers: xorshift64, so both simulators see the same sequence
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % int'(high - low + 1));
  endfunction

  // Reporting
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endfunction

  // Through a real variable: one simulator takes the cast as integer context for $realtime
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic real ps_to_ns(longint value);
    return real'(value) / 1000.0;
  endfunction

  // Core edge n rises at half_ps + n * period_ps
  function automatic longint core_edge_after(longint time_ps);
    if (time_ps < half_ps) begin
      return 0;
    end
    return (time_ps - half_ps) / period_ps + 1;
  endfunction

  function automatic longint core_edge_time(longint index);
    return half_ps + index * period_ps;
  endfunction

  longint core_edges = 0;

  // Counted on the grid, so the edges left out while the core clock stands count too
  always @(posedge core_clk) begin
    core_edges <= core_edge_after(now_ps());
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // Watchdog
  initial begin
    forever begin
      #1000;
      if (deadline_ps != 0 && now_ps() > deadline_ps) begin
        $display("BENCH FAIL watchdog: run %s still busy at %0t ps", test_name, $time);
        $finish;
      end
    end
  end

  task automatic set_watchdog(int microseconds);
    deadline_ps = now_ps() + longint'(microseconds) * 1000000;
  endtask

  // Core clock and APB clock

  // The core clock stops by leaving out whole rising edges, so the edges that follow stay on the
  // grid of core_edge_time
  int core_edges_left_out = 0;

  initial begin
    wait (clocks_ready);
    #(ps_to_ns(half_ps));
    forever begin
      if (core_edges_left_out > 0) begin
        core_edges_left_out--;
      end else begin
        core_clk = 1'b1;
      end
      #(ps_to_ns(half_ps));
      core_clk = 1'b0;
      #(ps_to_ns(half_ps));
    end
  end

  longint apb_start_ps = 3000;
  longint apb_high_ps = 10000;

  // The APB clock falls on a core clock edge 4.1 to 9.0 ns after it rises. The APB inputs change
  // at that falling edge, inside the 9 ns input delay.
  initial begin
    wait (clocks_ready);
    #(ps_to_ns(apb_start_ps));
    forever begin
      apb_clk = 1'b1;
      apb_high_ps = ((now_ps() + 4100) / half_ps + 1) * half_ps - now_ps();
      #(ps_to_ns(apb_high_ps));
      apb_clk = 1'b0;
      #(ps_to_ns(20000 - apb_high_ps));
    end
  end

  // Test signal

  // Sample n of the 409.6 MS/s stream goes to lane n % 4 as its word n / 4. The same integer
  // formula stands in the vector generator, which gives the expected values of every tap.
  logic [15:0] sine_table [1024];
  logic [31:0] signal_param [32];

  localparam int SP_TONES = 0;
  localparam int SP_TONE = 1;
  localparam int SP_NOISE_BITS = 13;
  localparam int SP_OFFSET = 14;
  localparam int SP_GAIN = 18;
  localparam int SP_SKEW = 22;
  localparam int SP_PATTERN = 26;

  initial begin
    foreach (signal_param[i]) begin
      signal_param[i] = '0;
    end
    foreach (sine_table[i]) begin
      sine_table[i] = '0;
    end
  end

  function automatic int unsigned mix_hash(int unsigned value);
    int unsigned hash;
    hash = value;
    hash ^= hash >> 16;
    hash *= 32'h7FEB352D;
    hash ^= hash >> 15;
    hash *= 32'h846CA68B;
    hash ^= hash >> 16;
    return hash;
  endfunction

  function automatic logic [11:0] signal_sample(longint index);
    int lane;
    longint accumulator;
    longint value;
    longint skew_phase;
    int unsigned phase;
    int unsigned increment;
    int tone_count;
    int noise_bits;

    lane = int'(index & 3);

    // Counting pattern: word number in the upper bits, lane in the lowest two
    if (signal_param[SP_PATTERN] != 0) begin
      return 12'(((index >>> 2) << 2) | lane);
    end

    accumulator = 0;
    tone_count = int'(signal_param[SP_TONES]);
    for (int tone = 0; tone < tone_count && tone < 4; tone++) begin
      increment = signal_param[SP_TONE + 3 * tone];
      skew_phase = (longint'(increment) * longint'($signed(signal_param[SP_SKEW + lane]))) >>> 15;
      phase = signal_param[SP_TONE + 3 * tone + 2] + 32'(index) * increment + 32'(skew_phase);
      accumulator += longint'(signal_param[SP_TONE + 3 * tone + 1]) * longint'($signed(sine_table[phase[31:22]]));
    end
    value = (accumulator + 16384) >>> 15;

    noise_bits = int'(signal_param[SP_NOISE_BITS]);
    if (noise_bits > 0) begin
      value += longint'($signed(mix_hash(32'(index)))) >>> (32 - noise_bits);
    end

    value = (value * longint'(signal_param[SP_GAIN + lane]) + 8192) >>> 14;
    value += longint'($signed(signal_param[SP_OFFSET + lane]));
    if (value > 2047) begin
      value = 2047;
    end
    if (value < -2048) begin
      value = -2048;
    end
    return 12'(value);
  endfunction

  task automatic load_signal(string name);
    string path;
    path = {"tests/cases/", name, "_signal.hex"};
    $readmemh("tests/cases/sine_table.hex", sine_table);
    $readmemh(path, signal_param);
  endtask

  task automatic use_counting_pattern();
    foreach (signal_param[i]) begin
      signal_param[i] = '0;
    end
    signal_param[SP_PATTERN] = 32'd1;
    for (int lane = 0; lane < 4; lane++) begin
      signal_param[SP_GAIN + lane] = 32'h4000;
    end
  endtask

  // Lanes

  // Phase control per lane. A lane clock is the core period plus the drift step of each cycle, so
  // it stays frequency-locked and its phase walks between the drift bounds.
  longint lane_start_ps [4];
  longint lane_offset_ps [4];
  longint lane_drift_step_ps [4];
  int lane_drift_direction [4];
  longint lane_drift_low_ps [4];
  longint lane_drift_high_ps [4];
  longint lane_jump_ps [4];
  int lane_pause_cycles [4];
  int lane_fast_cycles [4];
  longint lane_edge_ps [4];
  longint lane_next_rise_ps [4];
  longint lane_drive_ps [4];
  bit lanes_held = 1'b0;

  // Word sequence per lane
  longint lane_word [4];
  bit lane_restart [4];
  longint lane_restart_word [4];
  longint lane_moved_flag [4];
  int lane_skew [4];

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_start_ps[lane] = 1000 + 2000 * lane;
      lane_offset_ps[lane] = 0;
      lane_drift_step_ps[lane] = 0;
      lane_drift_direction[lane] = 1;
      lane_drift_low_ps[lane] = 0;
      lane_drift_high_ps[lane] = 0;
      lane_jump_ps[lane] = 0;
      lane_pause_cycles[lane] = 0;
      lane_fast_cycles[lane] = 0;
      lane_edge_ps[lane] = 0;
      lane_next_rise_ps[lane] = -1;
      lane_drive_ps[lane] = -1;
      lane_word[lane] = -100000;
      lane_restart[lane] = 1'b0;
      lane_restart_word[lane] = 0;
      lane_moved_flag[lane] = -1;
      lane_skew[lane] = 0;
      lane_data[lane] = '0;
    end
  end

  // Flag record: the lane edge that took flagged word w from each lane's pin, for the last 64 flags
  longint flag_word [64];
  longint flag_pin_ps [64][4];
  logic [3:0] flag_seen [64];

  initial begin
    for (int slot = 0; slot < 64; slot++) begin
      flag_word[slot] = -1;
      flag_seen[slot] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        flag_pin_ps[slot][lane] = 0;
      end
    end
  end

  function automatic void note_flag(int lane, longint word, longint time_ps);
    int slot;
    slot = int'((word / FLAG_INTERVAL) % 64);
    if (flag_word[slot] != word) begin
      flag_word[slot] = word;
      flag_seen[slot] = '0;
    end
    flag_seen[slot][lane] = 1'b1;
    flag_pin_ps[slot][lane] = time_ps;
  endfunction

  // Pin change time of a lane whose clock rises now. Every time step costs the simulator an
  // evaluation of the whole design, so the pins change with an event already due inside the input
  // window where there is one: a core clock edge, an APB clock edge, or another lane's edge or pins.
  function automatic longint lane_drive_time(int lane);
    longint earliest;
    longint latest;
    longint candidate;
    earliest = now_ps() + 1000;
    latest = now_ps() + 4000;
    candidate = (earliest / half_ps + 1) * half_ps;
    if (candidate <= latest) begin
      return candidate;
    end
    candidate = apb_start_ps + ((earliest - apb_start_ps) / 20000 + 1) * 20000;
    if (candidate <= latest) begin
      return candidate;
    end
    for (int other = 0; other < 4; other++) begin
      if (other != lane && lane_next_rise_ps[other] >= earliest && lane_next_rise_ps[other] <= latest) begin
        return lane_next_rise_ps[other];
      end
      if (other != lane && lane_drive_ps[other] >= earliest && lane_drive_ps[other] <= latest) begin
        return lane_drive_ps[other];
      end
    end
    return now_ps() + LANE_INPUT_DELAY_PS;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    longint high_ps;
    longint low_ps;
    longint position;

    // Lane clock
    initial begin
      wait (clocks_ready);
      #(ps_to_ns(lane_start_ps[lane]));
      forever begin
        if (lanes_held) begin
          lane_next_rise_ps[lane] = -1;
          wait (!lanes_held);
        end else if (lane_pause_cycles[lane] > 0) begin
          lane_pause_cycles[lane]--;
          lane_next_rise_ps[lane] = -1;
          #(ps_to_ns(period_ps));
        end else begin
          // The falling edge is moved onto the next core clock edge at least 2 ns on. Only the
          // rising edges time the lane, and sharing the time step saves a quarter of the run time.
          high_ps = ((now_ps() + 2000) / half_ps + 1) * half_ps - now_ps();
          low_ps = period_ps - high_ps;
          if (lane_fast_cycles[lane] > 0) begin
            lane_fast_cycles[lane]--;
            high_ps = half_ps / 2;
            low_ps = period_ps / 2 - high_ps;
          end

          // Drift, reversing at the bounds
          if (lane_drift_step_ps[lane] != 0) begin
            position = lane_offset_ps[lane];
            if (position >= lane_drift_high_ps[lane]) begin
              lane_drift_direction[lane] = -1;
            end else if (position <= lane_drift_low_ps[lane]) begin
              lane_drift_direction[lane] = 1;
            end
            low_ps += lane_drift_direction[lane] * lane_drift_step_ps[lane];
            lane_offset_ps[lane] += lane_drift_direction[lane] * lane_drift_step_ps[lane];
          end
          if (lane_jump_ps[lane] != 0) begin
            low_ps += lane_jump_ps[lane];
            lane_offset_ps[lane] += lane_jump_ps[lane];
            lane_jump_ps[lane] = 0;
          end

          lane_next_rise_ps[lane] = now_ps() + high_ps + low_ps;
          lane_clk[lane] = 1'b1;
          #(ps_to_ns(high_ps));
          lane_clk[lane] = 1'b0;
          #(ps_to_ns(low_ps));
        end
      end
    end

    // Lane words change at the pin inside the input window, 1.0 to 4.0 ns after the lane clock.
    // The wait is a plain delay, shorter than the fast lane period. Verilator holds a process
    // through an intra-assignment delay, which made this driver miss every other fast edge.
    initial begin
      longint word;
      longint flagged_word;
      logic [11:0] data;
      logic flag;
      flagged_word = -1;
      forever begin
        @(posedge lane_clk[lane]);
        lane_edge_ps[lane] = now_ps();
        if (flagged_word >= 0) begin
          note_flag(lane, flagged_word, now_ps());
          flagged_word = -1;
        end
        word = lane_word[lane] + 1;
        if (lane_restart[lane]) begin
          word = lane_restart_word[lane];
          lane_restart[lane] = 1'b0;
        end
        lane_word[lane] = word;
        data = signal_sample(word * 4 + lane);
        flag = word >= 0 && (word % FLAG_INTERVAL) == 0;
        if (lane_moved_flag[lane] >= 0) begin
          if (word == lane_moved_flag[lane]) begin
            flag = 1'b0;
          end
          if (word == lane_moved_flag[lane] + 1) begin
            flag = 1'b1;
            lane_moved_flag[lane] = -1;
          end
        end
        if (flag && word % FLAG_INTERVAL == 0) begin
          flagged_word = word;
        end
        lane_drive_ps[lane] = lane_drive_time(lane);
        #(ps_to_ns(lane_drive_ps[lane] - now_ps()));
        lane_data[lane] = data;
        lane_flag[lane] = flag;
      end
    end
  end

  // Restart the word sequences: lane k sends word first_word - skew[k] at its next edge
  task automatic lanes_restart(longint first_word, int skew [4]);
    for (int lane = 0; lane < 4; lane++) begin
      lane_restart_word[lane] = first_word - skew[lane];
      lane_skew[lane] = skew[lane];
      lane_restart[lane] = 1'b1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      wait (!lane_restart[lane]);
    end
  endtask

  // Pin time of a future word of a lane, from its last edge
  function automatic longint lane_word_pin_ps(int lane, longint word);
    return lane_edge_ps[lane] + (word - lane_word[lane]) * period_ps;
  endfunction

  function automatic longint lanes_latest_word();
    longint latest;
    latest = lane_word[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_word[lane] > latest) begin
        latest = lane_word[lane];
      end
    end
    return latest;
  endfunction

  task automatic lanes_random_phase();
    for (int lane = 0; lane < 4; lane++) begin
      lane_jump_ps[lane] = longint'(random_range(0, int'(period_ps) - 1));
    end
    for (int lane = 0; lane < 4; lane++) begin
      wait (lane_jump_ps[lane] == 0);
    end
  endtask

  task automatic lanes_drift(int step_ps, int span_ps);
    longint centre [4];
    for (int lane = 0; lane < 4; lane++) begin
      centre[lane] = lane_offset_ps[lane];
    end
    lanes_drift_around(centre, step_ps, span_ps);
  endtask

  task automatic lanes_drift_around(longint centre [4], int step_ps, int span_ps);
    for (int lane = 0; lane < 4; lane++) begin
      lane_drift_low_ps[lane] = centre[lane] - span_ps;
      lane_drift_high_ps[lane] = centre[lane] + span_ps;
      lane_drift_direction[lane] = (random32() & 1) != 0 ? 1 : -1;
      lane_drift_step_ps[lane] = step_ps;
    end
  endtask

  function automatic void random_skew(output int skew [4]);
    for (int lane = 0; lane < 4; lane++) begin
      skew[lane] = random_range(0, MAX_SKEW_WORDS);
    end
  endfunction

  // Resets

  longint core_release_edge = 0;
  bit core_in_reset = 1'b1;
  bit apb_in_reset = 1'b1;

  // A reset pin never changes within EDGE_CLEARANCE_PS of an edge of its own clock. Without delays
  // a change on the edge itself is a race, which the RTL and its synthesized form may decide apart.
  task automatic clear_of_core_edge();
    longint phase;
    phase = (now_ps() + period_ps - half_ps) % period_ps;
    if (phase < EDGE_CLEARANCE_PS) begin
      #(ps_to_ns(EDGE_CLEARANCE_PS - phase));
    end else if (phase > period_ps - EDGE_CLEARANCE_PS) begin
      #(ps_to_ns(period_ps - phase + EDGE_CLEARANCE_PS));
    end
  endtask

  task automatic clear_of_apb_edge();
    longint phase;
    phase = (now_ps() + 20000 - apb_start_ps) % 20000;
    if (phase < EDGE_CLEARANCE_PS) begin
      #(ps_to_ns(EDGE_CLEARANCE_PS - phase));
    end else if (phase > 20000 - EDGE_CLEARANCE_PS) begin
      #(ps_to_ns(20000 - phase + EDGE_CLEARANCE_PS));
    end
  endtask

  task automatic set_apb_reset(logic value);
    clear_of_apb_edge();
    apb_rst_n = value;
  endtask

  // Lane pins move a random time after an edge of their lane, short of the next edge even at the fast rate
  task automatic set_lane_reset(int lane, logic value);
    @(posedge lane_clk[lane]);
    #(ps_to_ns(longint'(random_range(100, int'(half_ps) - int'(EDGE_CLEARANCE_PS)))));
    lane_rst_n[lane] = value;
  endtask

  // Pin edges are placed at a random point of the cycle, as the resets are asynchronous
  task automatic core_reset_assert();
    #(ps_to_ns(longint'(random_range(100, int'(period_ps) - 100))));
    clear_of_core_edge();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
  endtask

  // With a clock tree the synchronizer samples the pin well after the clock edge at the pin, so a
  // release early in the cycle can be taken by the edge before the one the bench counts as edge 0.
  // Netlist runs with delays set core_release_lead_ps to release that long before an edge instead.
  int core_release_lead_ps = 0;

  // Edge 0 is the first core edge that samples the pin high
  task automatic core_reset_release();
    longint wait_ps;
    if (core_release_lead_ps > 0) begin
      wait_ps = period_ps - core_release_lead_ps - (now_ps() + period_ps - half_ps) % period_ps;
      if (wait_ps < 0) begin
        wait_ps += period_ps;
      end
      #(ps_to_ns(wait_ps));
    end else begin
      clear_of_core_edge();
    end
    core_rst_n = 1'b1;
    core_release_edge = core_edge_after(now_ps());
    fork
      begin
        core_cycles(4);
        if (core_rst_n) begin
          core_in_reset = 1'b0;
        end
      end
    join_none
  endtask

  task automatic core_reset(longint length_ps);
    core_reset_assert();
    #(ps_to_ns(length_ps + longint'(random_range(0, 999))));
    core_reset_release();
  endtask

  // The pulse spans one edge more than asked, so it is never shorter than the given cycles
  task automatic lane_reset(int lane, int cycles);
    set_lane_reset(lane, 1'b0);
    repeat (cycles) @(posedge lane_clk[lane]);
    set_lane_reset(lane, 1'b1);
  endtask

  // CYCLE value that logic sampling the counter at core edge n sees
  function automatic longint cycle_at_edge(longint index);
    return index - core_release_edge - 2;
  endfunction

  // APB master

  bit apb_abort = 1'b0;
  int apb_wait_limit = 400;
  longint apb_response_edge = 0;
  int apb_access_cycles = 0;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit completed);
    int waited;
    completed = 1'b0;
    rdata = '0;
    slverr = 1'b0;

    // Setup phase
    @(posedge apb_clk);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_clk);

    // Access phase, sampled at each rising edge
    if (!apb_abort) begin
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge apb_clk);
        if (apb_abort) begin
          break;
        end
        if (apb_pready === 1'b1) begin
          completed = 1'b1;
          apb_response_edge = core_edges;
          apb_access_cycles = waited + 1;
          rdata = apb_prdata;
          slverr = apb_pslverr === 1'b1;
          if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
            fail($sformatf("APB response unknown at 0x%04h", address));
          end
          break;
        end
        waited++;
        if (waited > apb_wait_limit) begin
          $display("BENCH FAIL APB access to 0x%04h got no pready", address);
          $finish;
        end
      end
    end

    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_transfer(1'b1, address, wdata, rdata, slverr, completed);
    if (slverr) begin
      fail($sformatf("APB write 0x%08h to 0x%04h failed with PSLVERR", wdata, address));
    end
  endtask

  task automatic apb_write_error(logic [15:0] address, logic [31:0] wdata, string rule);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_transfer(1'b1, address, wdata, rdata, slverr, completed);
    if (!slverr) begin
      fail($sformatf("APB write 0x%08h to 0x%04h (%s) completed without PSLVERR", wdata, address, rule));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] rdata);
    bit slverr;
    bit completed;
    apb_transfer(1'b0, address, '0, rdata, slverr, completed);
    if (slverr) begin
      fail($sformatf("APB read of 0x%04h failed with PSLVERR", address));
    end
  endtask

  task automatic apb_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, rdata & mask, expected & mask));
    end
  endtask

  task automatic apb_read_error(logic [15:0] address, string rule);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_transfer(1'b0, address, '0, rdata, slverr, completed);
    if (!slverr) begin
      fail($sformatf("APB read of 0x%04h (%s) completed without PSLVERR", address, rule));
    end
    if (rdata !== '0) begin
      fail($sformatf("APB read of 0x%04h (%s) returned 0x%08h with PSLVERR, expected 0", address, rule, rdata));
    end
  endtask

  // CYCLE read, checked against the bench's own edge count over the access
  task automatic read_cycle(output longint value);
    logic [31:0] rdata;
    longint first;
    longint last;
    first = cycle_at_edge(core_edges);
    apb_read(REG_CYCLE, rdata);
    last = cycle_at_edge(apb_response_edge - 1);
    value = longint'(rdata);
    if (value < first || value > last) begin
      fail($sformatf("CYCLE reads %0d outside the access window %0d..%0d", value, first, last));
    end
  endtask

  // Stream sink

  int ready_percent = 100;
  int ready_stop_after = -1;
  bit ready_stopped = 1'b0;
  int packet_position = 0;
  logic [31:0] stream_words [$];
  int packet_lengths [$];
  int stream_word_count = 0;

  always @(posedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      stream_words.push_back(m_axis_tdata);
      stream_word_count++;
      packet_position++;
      if (ready_stop_after >= 0 && packet_position == ready_stop_after) begin
        ready_stopped = 1'b1;
      end
      if (m_axis_tlast === 1'b1) begin
        packet_lengths.push_back(packet_position);
        packet_position = 0;
      end
    end
  end

  // Ready changes at the falling edge, inside the 4.9 ns input delay. Its pattern has a generator of
  // its own, because the order in which processes of one time step draw numbers is the simulator's.
  longint unsigned ready_state = 64'hD1B54A32D192ED03;

  always @(negedge core_clk) begin
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 7;
    ready_state ^= ready_state << 17;
    m_axis_tready = !ready_stopped && int'(ready_state[63:32] % 100) < ready_percent;
  end

  // Stream rules: a word offered is held until taken, and nothing is offered in reset
  logic stream_stalled = 1'b0;
  logic [31:0] stalled_data = '0;
  logic stalled_last = 1'b0;
  int core_reset_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
    end else begin
      core_reset_edges <= 0;
    end
    if (core_reset_edges >= 3 && m_axis_tvalid !== 1'b0) begin
      fail("stream tvalid not low while the core is in reset");
    end
    if (!core_in_reset && stream_stalled) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("stream tvalid dropped before the word was taken");
      end else if (m_axis_tdata !== stalled_data || m_axis_tlast !== stalled_last) begin
        fail("stream word changed while stalled");
      end
    end
    stream_stalled <= m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1 && core_rst_n;
    stalled_data <= m_axis_tdata;
    stalled_last <= m_axis_tlast;
  end

  // APB rules: no response while the APB side is in reset, and no unknown outputs after it
  int apb_reset_edges = 0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_edges <= apb_reset_edges + 1;
    end else begin
      apb_reset_edges <= 0;
    end
    if (apb_reset_edges >= 3 && apb_pready === 1'b1) begin
      fail("APB pready high while the APB side is in reset");
    end
    if (!apb_in_reset && $isunknown({apb_pready, apb_pslverr})) begin
      fail("APB pready or pslverr unknown");
    end
  end

  always @(posedge core_clk) begin
    if (!core_in_reset && $isunknown({m_axis_tvalid, m_axis_tlast})) begin
      fail("stream tvalid or tlast unknown");
    end
  end

  task automatic stream_flush();
    stream_words.delete();
    packet_lengths.delete();
    packet_position = 0;
  endtask

  task automatic wait_packet(input int timeout_cycles, output logic [31:0] words [$], output bit received);
    int waited;
    int length;
    words.delete();
    received = 1'b0;
    waited = 0;
    while (packet_lengths.size() == 0 && waited < timeout_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (packet_lengths.size() == 0) begin
      return;
    end
    length = packet_lengths.pop_front();
    for (int index = 0; index < length; index++) begin
      words.push_back(stream_words.pop_front());
    end
    received = 1'b1;
  endtask

  task automatic wait_stream_stopped(int timeout_cycles, string what);
    int waited;
    waited = 0;
    while (!ready_stopped && waited < timeout_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (!ready_stopped) begin
      fail({what, ": the packet never reached the stall point"});
    end
  endtask

  task automatic stream_resume();
    ready_stop_after = -1;
    ready_stopped = 1'b0;
  endtask

  // Ingress helpers

  int latency_min = 1000;
  int latency_max = -1;
  int latency_count = 0;
  int latency_latest = -1;
  int latency_histogram [128];
  longint aligned_word = -1;
  logic [31:0] latest_first_vector = '0;

  initial begin
    foreach (latency_histogram[value]) begin
      latency_histogram[value] = 0;
    end
  end

  function automatic void forget_flags();
    for (int slot = 0; slot < 64; slot++) begin
      flag_word[slot] = -1;
      flag_seen[slot] = '0;
    end
  endfunction

  task automatic wait_aligned(int timeout_cycles, string what);
    logic [31:0] status;
    longint limit;
    limit = core_edges + timeout_cycles;
    forever begin
      apb_read(REG_STATUS, status);
      if (status[STATUS_ALIGNED]) begin
        break;
      end
      if (core_edges > limit) begin
        fail($sformatf("%s: ingress not aligned after %0d cycles", what, timeout_cycles));
        break;
      end
    end
  endtask

  // Latency of the latest alignment in core edges, from the first edge after the lane edge that
  // took the last flagged word up to the edge that set the vector valid. FIRST_VECTOR_TIME is the
  // CYCLE value of the cycle in which the vector is out, which edge n + 1 samples.
  task automatic measure_latency(string what);
    logic [31:0] first_vector;
    longint vector_edge;
    longint last_pin;
    longint flag_edge;
    longint distance;
    int latency;
    bit found;

    apb_read(REG_FIRST_VECTOR_TIME, first_vector);
    latest_first_vector = first_vector;
    vector_edge = longint'(first_vector) + core_release_edge + 2;
    found = 1'b0;
    latency = -1;
    for (int slot = 0; slot < 64; slot++) begin
      if (flag_seen[slot] == 4'hF) begin
        last_pin = flag_pin_ps[slot][0];
        for (int lane = 1; lane < 4; lane++) begin
          if (flag_pin_ps[slot][lane] > last_pin) begin
            last_pin = flag_pin_ps[slot][lane];
          end
        end
        flag_edge = core_edge_after(last_pin);
        distance = vector_edge - flag_edge;
        if (distance >= 0 && distance < FLAG_INTERVAL / 2) begin
          found = 1'b1;
          latency = int'(distance);
          aligned_word = flag_word[slot];
        end
      end
    end

    if (!found) begin
      fail($sformatf("%s: FIRST_VECTOR_TIME %0d matches no flag at the pins", what, first_vector));
      return;
    end
    latency_count++;
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (latency > latency_max) begin
      latency_max = latency;
    end
    latency_latest = latency;
    latency_histogram[latency]++;
    $display("latency %0d cycles, flag word %0d (%s)", latency, aligned_word, what);
  endtask

  task automatic expect_ingress_clean(string what, int alignments);
    apb_expect(REG_INGRESS_FAULT, 32'h0, 32'h1FF, {what, ": INGRESS_FAULT"});
    if (alignments >= 0) begin
      apb_expect(REG_ALIGN_COUNT, 32'(alignments), 32'hFFFF, {what, ": ALIGN_COUNT"});
    end
  endtask

  // Latency over every alignment of the run, with one histogram line per latency value
  task automatic report_latency();
    $display("FIGURE ingress_latency_max_cycles %0d", latency_max);
    $display("FIGURE ingress_latency_min_cycles %0d", latency_min);
    foreach (latency_histogram[value]) begin
      if (latency_histogram[value] != 0) begin
        $display("latency histogram %0d cycles %0d", value, latency_histogram[value]);
      end
    end
    $display("%0d alignments measured", latency_count);
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("ingress latency %0d cycles exceeds %0d", latency_max, LATENCY_LIMIT));
    end
    if (latency_max - latency_min > 1) begin
      fail($sformatf("ingress latency spread %0d..%0d exceeds one cycle", latency_min, latency_max));
    end
  endtask

  // Power-up: every domain leaves reset, and the lanes restart with the given skew
  task automatic reset_all(longint first_word, int skew [4]);
    core_cycles(4);
    apb_cycles(4);
    #(ps_to_ns(half_ps));
    test_mode = 1'b0;
    core_cycles(16);
    lanes_random_phase();
    lanes_restart(first_word, skew);
    forget_flags();
    fork
      set_lane_reset(0, 1'b1);
      set_lane_reset(1, 1'b1);
      set_lane_reset(2, 1'b1);
      set_lane_reset(3, 1'b1);
    join
    #(ps_to_ns(longint'(random_range(100, 9000))));
    set_apb_reset(1'b1);
    core_cycles(random_range(1, 3));
    #(ps_to_ns(longint'(random_range(100, 9000))));
    core_reset_release();
    apb_in_reset = 1'b0;
    apb_cycles(3);
    wait (!core_in_reset);
  endtask

  task automatic bring_up(int skew [4]);
    reset_all(-longint'(random_range(40, 120)), skew);
    wait_aligned(2000, "bring-up");
    measure_latency("bring-up");
  endtask

  // Lanes send no flag until started, so the block can be configured before the first vector
  task automatic bring_up_quiet(int skew [4]);
    reset_all(-64'd1000000000, skew);
  endtask

  longint first_vector_edge = 0;

  // Flags from word 0 on: the first vector after the core reset is word 0
  task automatic start_lanes(int skew [4]);
    lanes_restart(-40, skew);
    forget_flags();
    core_cycles(40 + MAX_SKEW_WORDS);
    wait_aligned(2000, "first alignment");
    measure_latency("first alignment");
    if (aligned_word != 0) begin
      fail($sformatf("first alignment on word %0d, expected word 0", aligned_word));
    end
    first_vector_edge = core_release_edge + 2 + longint'(latest_first_vector);
    expect_ingress_clean("first alignment", 1);
  endtask

  // Vector v leaves the deskew at edge first_vector_edge + v while the lanes stay aligned
  task automatic wait_vector(longint vector);
    while (core_edges <= first_vector_edge + vector) begin
      @(posedge core_clk);
    end
  endtask

  // Capture

  task automatic capture(input int tap, input int phase, output logic [31:0] words [$], output bit received);
    apb_write(REG_CAPTURE, 32'((phase << 4) | tap));
    apb_write(REG_COMMAND, CMD_CAPTURE_START);
    wait_packet(40000, words, received);
    if (!received) begin
      fail($sformatf("capture of tap %0d: no packet", tap));
      return;
    end
    if (words.size() != CAPTURE_WORDS + 2) begin
      fail($sformatf("capture of tap %0d: packet of %0d words", tap, words.size()));
      received = 1'b0;
      return;
    end
    if (words[0] !== {4'h2, 4'h0, 4'(tap), 20'h0}) begin
      fail($sformatf("capture of tap %0d: header 0x%08h", tap, words[0]));
    end
  endtask

  function automatic logic [31:0] lane_pair(longint word, int first_lane);
    logic [11:0] low;
    logic [11:0] high;
    low = signal_sample(word * 4 + first_lane);
    high = signal_sample(word * 4 + first_lane + 1);
    return {{4{high[11]}}, high, {4{low[11]}}, low};
  endfunction

  // Ingress tap against the bench's own lane words
  task automatic check_ingress_capture(int phase, logic [31:0] words [$], longint first_word, string what);
    longint sample;
    longint word;
    int mismatches;
    sample = longint'(words[1]);
    if (sample % 2 != phase % 2) begin
      fail($sformatf("%s: first captured vector %0d has the wrong phase", what, sample));
    end
    mismatches = 0;
    for (int index = 0; index < CAPTURE_WORDS / 2; index++) begin
      word = first_word + sample + 2 * index;
      if (words[2 + 2 * index] !== lane_pair(word, 0) || words[3 + 2 * index] !== lane_pair(word, 2)) begin
        if (mismatches == 0) begin
          fail($sformatf("%s: vector %0d reads 0x%08h 0x%08h, expected 0x%08h 0x%08h (word %0d)", what,
                         sample + 2 * index, words[2 + 2 * index], words[3 + 2 * index],
                         lane_pair(word, 0), lane_pair(word, 2), word));
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d of %0d captured vectors differ", what, mismatches, CAPTURE_WORDS / 2));
    end
  endtask

  // Ingress run

  // Core reset whose release falls at a given time from the first of the next flags at the pins;
  // new phases and skews are set while the core is in reset
  longint swept_window_ps = 0;

  task automatic core_reset_flag_relative(longint offset_ps, bit from_last, int skew [4], bit new_phases);
    longint flag;
    longint earliest;
    longint latest;
    longint pin;
    longint release_ps;
    longint asserted_ps;

    core_reset_assert();
    asserted_ps = now_ps();
    core_cycles(2);
    if (new_phases) begin
      lanes_random_phase();
      lanes_restart(-longint'(random_range(30, 40)), skew);
      forget_flags();
    end

    flag = lanes_latest_word() + 20;
    while (flag % FLAG_INTERVAL != 0) begin
      flag++;
    end
    earliest = lane_word_pin_ps(0, flag);
    latest = earliest;
    for (int lane = 1; lane < 4; lane++) begin
      pin = lane_word_pin_ps(lane, flag);
      if (pin < earliest) begin
        earliest = pin;
      end
      if (pin > latest) begin
        latest = pin;
      end
    end
    swept_window_ps = latest - earliest;
    release_ps = (from_last ? latest : earliest) + offset_ps;
    if (release_ps < asserted_ps + CORE_RESET_PS) begin
      release_ps = asserted_ps + CORE_RESET_PS;
    end
    #(ps_to_ns(release_ps - now_ps()));
    core_reset_release();
    $display("core reset released %0d ps from the first flag, the last %0d ps after it",
             release_ps - earliest, latest - earliest);
  endtask

  task automatic ingress_after_core_reset(string what);
    apb_cycles(2);
    wait_aligned(1500, what);
    measure_latency(what);
    expect_ingress_clean(what, 1);
  endtask

  task automatic test_ingress();
    int skew [4];
    int positions;
    int alignments;
    longint drift_start;
    logic [31:0] timeouts;
    longint aligned_offset [4];
    int timeouts_seen;
    logic [31:0] words [$];
    bit received;
    int phase;

    set_watchdog(2000);
    use_counting_pattern();
    random_skew(skew);
    bring_up(skew);
    lanes_drift(2, 2500);
    expect_ingress_clean("bring-up", 1);

    // Core reset release swept over the window of the next flags, with new phases and skews. The
    // write sides leave reset a few lane cycles after the core, so the sweep starts ten cycles early.
    positions = 16;
    for (int position = 0; position < positions; position++) begin
      random_skew(skew);
      core_reset_flag_relative(-10 * period_ps + (MAX_SKEW_WORDS + 13) * period_ps * position / (positions - 1)
                               + longint'(random_range(0, int'(period_ps) - 1)), 1'b0, skew, 1'b1);
      ingress_after_core_reset($sformatf("core reset, release %0d of %0d", position, positions));
    end

    // A flagged head that times out must leave no backlog: lane 3 eight words late, and the reset
    // ends after the other lanes' flags are dropped but before lane 3's arrives
    skew = '{0, 0, 0, MAX_SKEW_WORDS};
    timeouts_seen = 0;
    for (int position = 0; position < 4; position++) begin
      core_reset_flag_relative(-(4 - position) * period_ps + longint'(random_range(0, int'(period_ps) - 1)),
                               1'b0, skew, 1'b1);
      ingress_after_core_reset("lane 3 late by eight words");
      apb_read(REG_TIMEOUT_COUNT, timeouts);
      timeouts_seen += int'(timeouts);
    end
    $display("%0d flagged heads timed out in the late-lane resets", timeouts_seen);
    if (timeouts_seen == 0) begin
      fail("no late-lane reset produced a timed-out flag");
    end

    // Each lane reset alone, then all lanes together, without a core reset
    alignments = 1;
    for (int round = 0; round < 6; round++) begin
      int lane;
      lane = round < 4 ? round : random_range(0, 3);
      lane_reset(lane, LANE_RESET_CYCLES + random_range(0, 3));
      alignments++;
      apb_cycles(2);
      core_cycles(20);
      wait_aligned(1500, $sformatf("lane %0d reset", lane));
      measure_latency($sformatf("lane %0d reset", lane));
      apb_write(REG_COMMAND, CMD_FAULT_CLEAR);
      apb_expect(REG_ALIGN_COUNT, 32'(alignments), 32'hFFFF, "ALIGN_COUNT after a lane reset");
    end
    fork
      lane_reset(0, LANE_RESET_CYCLES);
      lane_reset(1, LANE_RESET_CYCLES);
      lane_reset(2, LANE_RESET_CYCLES);
      lane_reset(3, LANE_RESET_CYCLES);
    join
    core_cycles(20);
    wait_aligned(1500, "all lanes reset");
    measure_latency("all lanes reset");
    apb_write(REG_COMMAND, CMD_FAULT_CLEAR);

    // Every reset alone and all together, mid-traffic
    reset_rounds(KINDS);

    // Every reset at its minimum length together
    random_skew(skew);
    core_reset_assert();
    lanes_random_phase();
    fork
      lane_reset(0, LANE_RESET_CYCLES);
      lane_reset(1, LANE_RESET_CYCLES);
      lane_reset(2, LANE_RESET_CYCLES);
      lane_reset(3, LANE_RESET_CYCLES);
      #(ps_to_ns(CORE_RESET_PS));
    join
    core_reset_release();
    ingress_after_core_reset("all resets at minimum length");
    for (int lane = 0; lane < 4; lane++) begin
      aligned_offset[lane] = lane_offset_ps[lane];
    end

    // Drift both ways from the phases of the alignment, by up to 0.9 of a word: no fault and no realignment
    lanes_drift_around(aligned_offset, 4, drift_span_ps);
    drift_start = core_edges;
    while (core_edges < drift_start + 7000) begin
      core_cycles(500);
      expect_ingress_clean("drift", 1);
    end
    ready_percent = 60;
    phase = random_range(0, 3);
    capture(0, phase, words, received);
    if (received) begin
      check_ingress_capture(phase, words, aligned_word, "ingress capture under drift");
    end
    expect_ingress_clean("drift", 1);
  endtask

  // Register state around resets

  localparam int HELD = 19;
  logic [15:0] held_address [HELD];
  logic [31:0] held_mask [HELD];
  logic [31:0] held_reset [HELD];
  logic [31:0] held_value [HELD];

  initial begin
    held_address = '{REG_CTRL, REG_EST_STEP, REG_OFFSET_MAN, REG_GAIN_MAN + 16'h10, REG_SKEW_MAN + 16'h20,
                     REG_OFFSET_MAN + 16'h30, REG_NCO_FCW, REG_FFT_SHIFT, REG_DEMOD_CFG, REG_INJECT_CTRL,
                     REG_CAPTURE, REG_PFB_COEF_ADDR, REG_SLOT, REG_CHAN_SEL, REG_CHAN_SEL + 16'h3C,
                     REG_BSEL_COEF, 16'(REG_BSEL_COEF + 4 * (BAND_TAPS - 1)), REG_GAIN_MAN + 16'h30,
                     REG_SKEW_MAN};
    held_mask = '{32'h0000000C, 32'h00000FFF, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF,
                  32'h0000FFFF, 32'hFFFFFFFF, 32'h000000FF, 32'hFFFFFFFF, 32'h0000010F,
                  32'h0000003F, 32'h00000FFF, 32'h00000FFF, 32'h000001FF, 32'h000001FF,
                  32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF};
    foreach (held_reset[index]) begin
      held_reset[index] = '0;
      held_value[index] = '0;
    end
  end

  // Reset values as read after the first reset, each checked against the register map except the
  // band-select taps, whose reset values belong to that unit
  task automatic held_snapshot();
    logic [31:0] rdata;
    logic [31:0] expected;
    foreach (held_address[index]) begin
      apb_read(held_address[index], rdata);
      held_reset[index] = rdata & held_mask[index];
      case (held_address[index])
        REG_EST_STEP: expected = EST_STEP_RESET;
        REG_NCO_FCW: expected = NCO_FCW_RESET;
        REG_FFT_SHIFT: expected = FFT_SHIFT_RESET;
        REG_DEMOD_CFG: expected = DEMOD_CFG_RESET;
        REG_GAIN_MAN + 16'h10, REG_GAIN_MAN + 16'h30: expected = 32'h4000;
        REG_BSEL_COEF, 16'(REG_BSEL_COEF + 4 * (BAND_TAPS - 1)): expected = held_reset[index];
        default: expected = 32'h0;
      endcase
      if (held_reset[index] !== expected) begin
        fail($sformatf("0x%04h resets to 0x%08h, expected 0x%08h", held_address[index], held_reset[index], expected));
      end
    end
  endtask

  function automatic logic [31:0] held_random(int index);
    logic [31:0] value;
    value = random32() & held_mask[index];
    if (held_address[index] == REG_CAPTURE) begin
      value[3:0] = 4'(random_range(0, 6));
    end
    if (held_address[index] == REG_SLOT) begin
      value = 32'(random_range(0, 2249));
    end
    return value;
  endfunction

  task automatic held_write_all();
    foreach (held_address[index]) begin
      held_value[index] = held_random(index);
      apb_write(held_address[index], held_value[index]);
    end
  endtask

  // Every held register reads its value, except the one an interrupted access may have reached
  task automatic held_check(string what, int target, logic [31:0] target_new, bit after_core_reset);
    logic [31:0] rdata;
    logic [31:0] expected;
    foreach (held_address[index]) begin
      apb_read(held_address[index], rdata);
      rdata &= held_mask[index];
      expected = after_core_reset ? held_reset[index] : held_value[index];
      if (index == target) begin
        if (rdata !== expected && rdata !== (target_new & held_mask[index])) begin
          fail($sformatf("%s: target 0x%04h reads 0x%08h, neither 0x%08h nor 0x%08h", what,
                         held_address[index], rdata, expected, target_new & held_mask[index]));
        end
        held_value[index] = rdata;
      end else if (rdata !== expected) begin
        fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, held_address[index], rdata, expected));
      end else begin
        held_value[index] = rdata;
      end
    end
  endtask

  task automatic apb_reset_now(int cycles);
    apb_abort = 1'b1;
    set_apb_reset(1'b0);
    apb_in_reset = 1'b1;
    apb_cycles(cycles);
    #(ps_to_ns(longint'(random_range(100, 19900))));
    set_apb_reset(1'b1);
    apb_abort = 1'b0;
    fork
      begin
        apb_cycles(3);
        if (apb_rst_n) begin
          apb_in_reset = 1'b0;
        end
      end
    join_none
  endtask

  // Reset run

  task automatic test_resets();
    int skew [4];
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] words [$];
    bit slverr;
    bit completed;
    bit received;
    int target;
    int phase;

    set_watchdog(3000);
    use_counting_pattern();
    random_skew(skew);
    bring_up(skew);
    lanes_drift(2, 2000);
    held_snapshot();
    held_write_all();
    target = 6;

    // APB reset in every cycle of a write and of a read
    for (int cycle = 0; cycle < 14; cycle++) begin
      value = held_random(target);
      fork
        apb_transfer(1'b1, held_address[target], value, rdata, slverr, completed);
        begin
          apb_cycles(cycle);
          #(ps_to_ns(longint'(random_range(100, 19900))));
          apb_reset_now(APB_RESET_CYCLES);
        end
      join
      apb_cycles(4);
      held_check($sformatf("APB reset %0d cycles into a write", cycle), target, value, 1'b0);
      expect_ingress_clean("APB reset", 1);
    end
    for (int cycle = 0; cycle < 10; cycle++) begin
      fork
        apb_transfer(1'b0, REG_ID, '0, rdata, slverr, completed);
        begin
          apb_cycles(cycle);
          #(ps_to_ns(longint'(random_range(100, 19900))));
          apb_reset_now(APB_RESET_CYCLES);
        end
      join
      apb_cycles(4);
      held_check($sformatf("APB reset %0d cycles into a read", cycle), -1, '0, 1'b0);
    end

    // Access in the first APB cycle after the APB reset ends
    for (int round = 0; round < 2; round++) begin
      apb_abort = 1'b1;
      set_apb_reset(1'b0);
      apb_in_reset = 1'b1;
      apb_cycles(APB_RESET_CYCLES);
      #(ps_to_ns(longint'(random_range(100, 19900))));
      set_apb_reset(1'b1);
      apb_abort = 1'b0;
      apb_in_reset = 1'b0;
      if (round == 0) begin
        apb_read(REG_ID, rdata);
        if (rdata !== ID_VALUE) begin
          fail($sformatf("first read after the APB reset gives 0x%08h", rdata));
        end
      end else begin
        held_value[target] = held_random(target);
        apb_write(held_address[target], held_value[target]);
        held_check("first write after the APB reset", -1, '0, 1'b0);
      end
    end

    // Core reset in every cycle of a write
    for (int cycle = 0; cycle < 14; cycle++) begin
      value = held_random(target);
      fork
        apb_transfer(1'b1, held_address[target], value, rdata, slverr, completed);
        begin
          apb_cycles(cycle);
          core_reset(CORE_RESET_PS);
        end
      join
      wait (!core_in_reset);
      apb_cycles(2);
      if (slverr) begin
        held_check($sformatf("core reset %0d cycles into a failed write", cycle), -1, '0, 1'b1);
      end else begin
        held_check($sformatf("core reset %0d cycles into a write", cycle), target, value, 1'b1);
      end
      wait_aligned(1500, "core reset during an access");
      expect_ingress_clean("core reset during an access", 1);
      held_write_all();
    end

    // Access in the first APB cycle after the core reset ends: either refused and without effect, or done
    for (int round = 0; round < 4; round++) begin
      value = held_random(target);
      core_reset_assert();
      #(ps_to_ns(CORE_RESET_PS + round * period_ps));
      core_reset_release();
      apb_transfer(1'b1, held_address[target], value, rdata, slverr, completed);
      wait (!core_in_reset);
      apb_read(held_address[target], rdata);
      if (slverr && rdata !== held_reset[target]) begin
        fail($sformatf("write refused right after the core reset still took effect (0x%08h)", rdata));
      end
      if (!slverr && rdata !== value) begin
        fail($sformatf("write accepted right after the core reset reads back 0x%08h, wrote 0x%08h", rdata, value));
      end
      wait_aligned(1500, "access after the core reset");
    end

    // Lane resets alone during APB writes: registers and the other lanes unaffected
    held_write_all();
    for (int cycle = 0; cycle < 8; cycle++) begin
      int lane;
      lane = cycle % 4;
      value = held_random(target);
      fork
        apb_write(held_address[target], value);
        begin
          apb_cycles(cycle);
          lane_reset(lane, LANE_RESET_CYCLES);
        end
      join
      held_value[target] = value;
      held_check($sformatf("lane %0d reset during a write", lane), -1, '0, 1'b0);
      core_cycles(20);
      wait_aligned(1500, "lane reset during a write");
      measure_latency("lane reset during a write");
      apb_write(REG_COMMAND, CMD_FAULT_CLEAR);
    end

    // Lane reset ending in the cycle before lane 1 takes its flagged word: the word is dropped
    // and the next flags align
    begin
      longint flag;
      longint release_ps;
      flag = lane_word[1] + 40;
      while (flag % FLAG_INTERVAL != 0) begin
        flag++;
      end
      release_ps = lane_word_pin_ps(1, flag) + period_ps / 2;
      #(ps_to_ns(release_ps - now_ps() - (LANE_RESET_CYCLES + 1) * period_ps));
      lane_rst_n[1] = 1'b0;
      #(ps_to_ns(release_ps - now_ps()));
      lane_rst_n[1] = 1'b1;
      core_cycles(20);
      wait_aligned(1500, "lane reset ending before its flag");
      measure_latency("lane reset ending before its flag");
      if (aligned_word != flag + FLAG_INTERVAL) begin
        fail($sformatf("after a lane reset ending at flag %0d the lanes aligned on word %0d", flag, aligned_word));
      end
      apb_write(REG_COMMAND, CMD_FAULT_CLEAR);
    end

    // Core reset while a capture packet is streaming: the stream stops, and the next capture is whole
    ready_percent = 50;
    stream_flush();
    apb_write(REG_CAPTURE, 32'h0);
    apb_write(REG_COMMAND, CMD_CAPTURE_START);
    wait (stream_word_count > 0);
    value = 32'(stream_word_count);
    while (32'(stream_word_count) < value + 100) begin
      core_cycles(1);
    end
    core_reset(CORE_RESET_PS);
    wait (!core_in_reset);
    stream_flush();
    core_cycles(10);
    if (stream_words.size() != 0) begin
      fail("stream words after the core reset without a request");
    end
    ingress_after_core_reset("core reset while streaming");
    phase = random_range(0, 3);
    capture(0, phase, words, received);
    if (received) begin
      check_ingress_capture(phase, words, aligned_word, "capture after a core reset while streaming");
    end

    // APB reset while a capture packet is streaming: the packet completes intact
    ready_percent = 30;
    phase = random_range(0, 3);
    apb_write(REG_CAPTURE, 32'(phase << 4));
    apb_write(REG_COMMAND, CMD_CAPTURE_START);
    value = 32'(stream_word_count);
    while (32'(stream_word_count) < value + 50) begin
      core_cycles(1);
    end
    apb_reset_now(APB_RESET_CYCLES);
    wait_packet(20000, words, received);
    if (!received || words.size() != CAPTURE_WORDS + 2) begin
      fail("capture packet cut by an APB reset");
    end else begin
      check_ingress_capture(phase, words, aligned_word, "capture across an APB reset");
    end

    // Every reset at its minimum length together, from a random point of traffic
    for (int round = 0; round < 3; round++) begin
      ready_percent = random_range(20, 100);
      apb_write(REG_CAPTURE, 32'h0);
      apb_write(REG_COMMAND, CMD_CAPTURE_START);
      core_cycles(random_range(10, 600));
      fork
        apb_transfer(1'b1, held_address[target], held_random(target), rdata, slverr, completed);
        begin
          apb_cycles(random_range(0, 6));
          fork
            lane_reset(0, LANE_RESET_CYCLES);
            lane_reset(1, LANE_RESET_CYCLES);
            lane_reset(2, LANE_RESET_CYCLES);
            lane_reset(3, LANE_RESET_CYCLES);
            core_reset(CORE_RESET_PS);
            apb_reset_now(APB_RESET_CYCLES);
          join
        end
      join
      wait (!core_in_reset && !apb_in_reset);
      stream_flush();
      ingress_after_core_reset("every reset at minimum length");
      held_check("every reset at minimum length", -1, '0, 1'b1);
      phase = random_range(0, 3);
      capture(0, phase, words, received);
      if (received) begin
        check_ingress_capture(phase, words, aligned_word, "capture after every reset");
      end
      held_write_all();
    end
  endtask

  // Reset rounds

  // Each round applies one reset at its shortest pulse from the interface table while a capture
  // packet streams under back-pressure and an APB write is in flight. A reset that clears lanes
  // gives them new phases and skews while they are held, and every lane keeps drifting.
  int round_traffic_cycles = 400;
  bit capture_words_known = 1'b0;
  int kind_rounds [KINDS];
  int kind_alignments [KINDS];
  int kind_latency_min [KINDS];
  int kind_latency_max [KINDS];

  initial begin
    for (int kind = 0; kind < KINDS; kind++) begin
      kind_rounds[kind] = 0;
      kind_alignments[kind] = 0;
      kind_latency_min[kind] = 1000;
      kind_latency_max[kind] = -1;
    end
  end

  function automatic string kind_name(int kind);
    case (kind)
      KIND_CORE: return "core_rst_n";
      KIND_APB: return "apb_rst_n";
      KIND_ALL: return "every reset";
      default: return $sformatf("lane_rst_n%0d", kind - 1);
    endcase
  endfunction

  // One lane at no skew and another at the full 8 words, the others anywhere between
  function automatic void full_skew(output int skew [4]);
    int early;
    int late;
    random_skew(skew);
    early = random_range(0, 3);
    late = (early + random_range(1, 3)) % 4;
    skew[early] = 0;
    skew[late] = MAX_SKEW_WORDS;
  endfunction

  // New phases, skews and drift for every lane. The next flags come 8 to 48 words on, so a set
  // that reaches a lane before its FIFO starts ends in a timeout and the next set aligns.
  task automatic lanes_move_all();
    int skew [4];
    if ((random32() & 1) != 0) begin
      full_skew(skew);
    end else begin
      random_skew(skew);
    end
    lanes_random_phase();
    lanes_restart(-longint'(random_range(8, 48)), skew);
    forget_flags();
    lanes_drift(random_range(1, 6), random_range(1000, 4400));
  endtask

  task automatic core_reset_minimum(bit move_lanes);
    longint asserted_ps;
    core_reset_assert();
    asserted_ps = now_ps();
    if (move_lanes) begin
      lanes_move_all();
    end
    if (now_ps() < asserted_ps + CORE_RESET_PS) begin
      #(ps_to_ns(asserted_ps + CORE_RESET_PS - now_ps()));
    end
    core_reset_release();
  endtask

  // Released at the same point of its cycle as it was asserted, so always clear of the APB edges
  task automatic apb_reset_minimum();
    apb_abort = 1'b1;
    set_apb_reset(1'b0);
    apb_in_reset = 1'b1;
    #(ps_to_ns(APB_RESET_PS));
    set_apb_reset(1'b1);
    apb_abort = 1'b0;
    fork
      begin
        apb_cycles(3);
        if (apb_rst_n) begin
          apb_in_reset = 1'b0;
        end
      end
    join_none
  endtask

  // Exactly LANE_RESET_CYCLES lane cycles. A moved lane takes a new phase at its first edge in
  // reset and a new skew of 0 to 8 words against the skews the other lanes keep.
  task automatic lane_reset_minimum(int lane, bit move_lane);
    longint offset_ps;
    int skew;
    @(posedge lane_clk[lane]);
    offset_ps = longint'(random_range(100, int'(half_ps) - int'(EDGE_CLEARANCE_PS)));
    #(ps_to_ns(offset_ps));
    lane_rst_n[lane] = 1'b0;
    if (move_lane) begin
      skew = random_range(0, MAX_SKEW_WORDS);
      lane_jump_ps[lane] = longint'(random_range(0, int'(period_ps) - 1));
      lane_restart_word[lane] = lane_word[lane] + 1 + lane_skew[lane] - skew;
      lane_skew[lane] = skew;
      lane_restart[lane] = 1'b1;
    end
    repeat (LANE_RESET_CYCLES) @(posedge lane_clk[lane]);
    #(ps_to_ns(offset_ps));
    lane_rst_n[lane] = 1'b1;
    if (move_lane) begin
      lanes_drift(random_range(1, 6), random_range(1000, 4400));
    end
  endtask

  task automatic reset_round(int kind, int round);
    logic [31:0] rdata;
    logic [31:0] align_before;
    logic [31:0] first_before;
    logic [31:0] words [$];
    bit slverr;
    bit completed;
    bit received;
    bit traffic;
    int phase;
    int lane;
    string what;

    what = $sformatf("%s, round %0d", kind_name(kind), round);
    apb_read(REG_ALIGN_COUNT, align_before);
    apb_read(REG_FIRST_VECTOR_TIME, first_before);

    // Traffic
    stream_flush();
    traffic = random_range(0, 3) != 0;
    phase = random_range(0, 3);
    if (traffic) begin
      ready_percent = random_range(50, 100);
      apb_write(REG_CAPTURE, 32'(phase << 4));
      apb_write(REG_COMMAND, CMD_CAPTURE_START);
    end
    core_cycles(random_range(10, round_traffic_cycles));

    // Reset in a random cycle of an APB write
    fork
      apb_transfer(1'b1, REG_NCO_FCW, random32(), rdata, slverr, completed);
      begin
        apb_cycles(random_range(0, 6));
        case (kind)
          KIND_CORE: core_reset_minimum(1'b1);
          KIND_APB: apb_reset_minimum();
          KIND_ALL: begin
            fork
              core_reset_minimum(1'b1);
              lane_reset_minimum(0, 1'b0);
              lane_reset_minimum(1, 1'b0);
              lane_reset_minimum(2, 1'b0);
              lane_reset_minimum(3, 1'b0);
              apb_reset_minimum();
            join
          end
          default: lane_reset_minimum(kind - 1, 1'b1);
        endcase
      end
    join
    kind_rounds[kind]++;

    // Alignment after the reset
    if (kind == KIND_CORE || kind == KIND_ALL) begin
      wait (!core_in_reset && !apb_in_reset);
      stream_flush();
      traffic = 1'b0;
      ingress_after_core_reset(what);
      capture_words_known = 1'b1;
    end else if (kind == KIND_APB) begin
      wait (!apb_in_reset);
      apb_cycles(2);
      apb_expect(REG_STATUS, 32'(1 << STATUS_ALIGNED), 32'(1 << STATUS_ALIGNED), {what, ": STATUS"});
      apb_expect(REG_INGRESS_FAULT, 32'h0, 32'h1FF, {what, ": INGRESS_FAULT"});
      apb_expect(REG_ALIGN_COUNT, align_before, 32'hFFFF, {what, ": ALIGN_COUNT"});
      apb_expect(REG_FIRST_VECTOR_TIME, first_before, 32'hFFFFFFFF, {what, ": FIRST_VECTOR_TIME"});
    end else begin
      lane = kind - 1;
      core_cycles(20);
      wait_aligned(1500, what);
      measure_latency(what);
      apb_expect(REG_INGRESS_FAULT, 32'(1 << (4 + lane)), 32'h1FF, {what, ": INGRESS_FAULT"});
      apb_expect(REG_ALIGN_COUNT, align_before + 32'd1, 32'hFFFF, {what, ": ALIGN_COUNT"});
      apb_write(REG_COMMAND, CMD_FAULT_CLEAR);
      capture_words_known = 1'b0;
    end
    if (kind != KIND_APB) begin
      kind_alignments[kind]++;
      if (latency_latest < kind_latency_min[kind]) begin
        kind_latency_min[kind] = latency_latest;
      end
      if (latency_latest > kind_latency_max[kind]) begin
        kind_latency_max[kind] = latency_latest;
      end
    end

    // A packet that a lane or APB reset interrupted completes. The tap counts vectors from the core
    // reset, so the words are known only while no lane reset has realigned the lanes since then.
    if (traffic) begin
      wait_packet(40000, words, received);
      if (!received || words.size() != CAPTURE_WORDS + 2) begin
        fail({what, ": capture packet cut"});
      end else if (kind == KIND_APB && capture_words_known) begin
        check_ingress_capture(phase, words, aligned_word, what);
      end
    end
    stream_flush();
  endtask

  // Every kind once in each group of seven rounds, in random order
  task automatic reset_rounds(int count);
    int order [KINDS];
    int pick;
    int swap;
    for (int round = 0; round < count; round++) begin
      if (round % KINDS == 0) begin
        for (int kind = 0; kind < KINDS; kind++) begin
          order[kind] = kind;
        end
        for (int index = KINDS - 1; index > 0; index--) begin
          pick = random_range(0, index);
          swap = order[index];
          order[index] = order[pick];
          order[pick] = swap;
        end
      end
      reset_round(order[round % KINDS], round);
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind == KIND_APB) begin
        $display("reset rounds: %s %0d, alignment kept", kind_name(kind), kind_rounds[kind]);
      end else if (kind_alignments[kind] > 0) begin
        $display("reset rounds: %s %0d, latency %0d to %0d cycles", kind_name(kind), kind_rounds[kind],
                 kind_latency_min[kind], kind_latency_max[kind]);
      end
    end
  endtask

  // Latency run

  task automatic test_latency();
    int skew [4];
    int rounds;
    rounds = 42;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("traffic_cycles=%d", round_traffic_cycles));
    set_watchdog(200 + 80 * rounds);
    use_counting_pattern();
    full_skew(skew);
    bring_up(skew);
    lanes_drift(2, 2500);
    expect_ingress_clean("bring-up", 1);
    capture_words_known = 1'b1;
    reset_rounds(rounds);
  endtask

  // Model vectors

  // A window file holds the planned start vector, the first item, the item count and then the
  // capture words of every item in the window
  logic [31:0] window [8192];
  logic [31:0] stream_case [65536];

  task automatic load_window(string name);
    foreach (window[index]) begin
      window[index] = '0;
    end
    $readmemh({"tests/cases/", name}, window);
  endtask

  function automatic int words_per_item(int tap);
    case (tap)
      1: return 2;
      2: return 4;
      6: return 256;
      default: return 1;
    endcase
  endfunction

  function automatic int item_stride(int tap);
    case (tap)
      1: return 2;
      2: return 4;
      default: return 1;
    endcase
  endfunction

  // Capture at a tap once the planned vector has passed, and compare it word for word with the window
  task automatic capture_against_window(input int tap, input string name, input string what,
                                        output logic [31:0] words [$], output bit received);
    longint first_item;
    longint count;
    longint number;
    int per_item;
    int phase;
    int mismatches;
    int position;
    int offset;

    load_window(name);
    first_item = longint'(window[1]);
    count = longint'(window[2]);
    wait_vector(longint'(window[0]));
    phase = random_range(0, tap == 2 ? 3 : 1);
    capture(tap, phase, words, received);
    if (!received) begin
      return;
    end

    number = longint'(words[1]);
    if (tap == 1 && number % 2 != phase % 2 || tap == 2 && number % 4 != phase) begin
      fail($sformatf("%s: first item %0d does not have phase %0d", what, number, phase));
    end
    per_item = words_per_item(tap);
    mismatches = 0;
    for (int index = 0; index < CAPTURE_WORDS; index++) begin
      longint item;
      item = number + longint'(index / per_item) * item_stride(tap);
      offset = index % per_item;
      if (item < first_item || item >= first_item + count) begin
        fail($sformatf("%s: item %0d is outside the model window %0d..%0d", what, item, first_item,
                       first_item + count - 1));
        return;
      end
      position = 3 + int'(item - first_item) * per_item + offset;
      if (words[2 + index] !== window[position]) begin
        if (mismatches < 3) begin
          fail($sformatf("%s: word %0d (item %0d) is 0x%08h, model 0x%08h", what, index, item,
                         words[2 + index], window[position]));
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d of %0d words differ from the model", what, mismatches, CAPTURE_WORDS));
    end else begin
      $display("%s: 512 words from item %0d match the model", what, number);
    end
  endtask

  // Band-select taps and prototype coefficients, loaded while the filter bank is off. With no
  // prototype name only the taps are loaded.
  logic [15:0] band_taps [BAND_TAPS];
  logic [15:0] prototype [4096];

  task automatic load_filters(string taps_name, string prototype_name);
    bit with_prototype;
    with_prototype = prototype_name != "";
    $readmemh({"tests/cases/", taps_name}, band_taps);
    for (int tap = 0; tap < BAND_TAPS; tap++) begin
      apb_write(16'(REG_BSEL_COEF + 4 * tap), {16'h0, band_taps[tap]});
    end
    if (with_prototype) begin
      $readmemh({"tests/cases/", prototype_name}, prototype);
      apb_write(REG_PFB_COEF_ADDR, 32'h0);
      for (int index = 0; index < 4096; index++) begin
        apb_write(REG_PFB_COEF_DATA, {16'h0, prototype[index]});
      end
      apb_expect(REG_PFB_COEF_ADDR, 32'h0, 32'hFFF, "PFB_COEF_ADDR after 4096 writes");
    end

    // Spot checks of both memories
    for (int check = 0; check < 4; check++) begin
      int index;
      int tap;
      if (with_prototype) begin
        index = random_range(0, 4095);
      end
      tap = random_range(0, BAND_TAPS - 1);
      if (with_prototype) begin
        apb_write(REG_PFB_COEF_ADDR, 32'(index));
        apb_expect(REG_PFB_COEF_DATA, {16'h0, prototype[index]}, 32'hFFFF, "prototype read-back");
        apb_expect(REG_PFB_COEF_ADDR, 32'((index + 1) % 4096), 32'hFFF, "PFB_COEF_ADDR after a read");
      end
      apb_expect(16'(REG_BSEL_COEF + 4 * tap), {16'h0, band_taps[tap]}, 32'hFFFF, "band-select tap read-back");
    end
  endtask

  // Frame interval: the register, and the bench's own figure from FRAME_COUNT polled against CYCLE
  task automatic measure_frames(int frames, output int interval_max);
    logic [31:0] count;
    logic [31:0] previous;
    longint cycle;
    longint last_change;
    longint longest;
    int changes;
    logic [31:0] register;

    apb_read(REG_FRAME_COUNT, previous);
    last_change = -1;
    longest = 0;
    changes = 0;
    while (changes < frames) begin
      apb_read(REG_FRAME_COUNT, count);
      read_cycle(cycle);
      if (count != previous) begin
        if (count != previous + 1) begin
          fail($sformatf("FRAME_COUNT stepped from %0d to %0d between polls", previous, count));
        end
        if (last_change >= 0 && cycle - last_change > longest) begin
          longest = cycle - last_change;
        end
        last_change = cycle;
        changes++;
        previous = count;
      end
    end
    apb_read(REG_FRAME_INTERVAL_MAX, register);
    interval_max = int'(register);
    $display("frame interval: FRAME_INTERVAL_MAX %0d, longest seen by polling %0d (poll step about 40 cycles)",
             register, longest);
    if (longest > longint'(register) + 80 || longest < longint'(register) - 80) begin
      fail($sformatf("FRAME_INTERVAL_MAX %0d disagrees with the polled interval %0d", register, longest));
    end
  endtask

  // Core reset in scan test mode

  // Edges from a vector leaving the deskew to the first halfband output that it completes. Vector
  // 8m + 7 ends band-select block 2m + 1, whose output is the odd input of halfband output m, and
  // the latencies of the correction (7), the mixer (4), the band select (6 up to 32 taps, else 7)
  // and the halfband (12) follow.
  localparam int HALFBAND_OUTPUT_EDGES = 7 + 7 + 4 + (BAND_TAPS <= 32 ? 6 : 7) + 12;

  // In test_mode the core reset follows its pin, so it clears the core with the core clock stopped.
  // The pulse falls in a cycle in which the first halfband presents an output, and that output must
  // not reach the second halfband once the clock runs again. Halfband inputs count from this
  // reset, so the later captures at taps 3 to 6 match the model only if it cleared everything.
  task automatic scan_mode_core_reset(int skew [4]);
    longint stop_edge;
    longint value;
    int left_out;

    start_lanes(skew);
    stop_edge = first_vector_edge + HALFBAND_OUTPUT_EDGES;
    while (stop_edge < core_edges + 16) begin
      stop_edge += 8;
    end
    while (core_edges < stop_edge) begin
      @(posedge core_clk);
    end
    left_out = int'((CORE_RESET_PS + 6000) / period_ps) + 1;
    core_edges_left_out = left_out;

    #(ps_to_ns(2000));
    clear_of_apb_edge();
    test_mode = 1'b1;
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    #(ps_to_ns(CORE_RESET_PS));
    clear_of_apb_edge();
    core_rst_n = 1'b1;
    #(ps_to_ns(1000));
    test_mode = 1'b0;
    lanes_restart(-64'd1000000000, skew);
    wait (core_edges_left_out == 0);

    // The domain left reset with the pin, so the cycle counter reads 0 at the first edge after the stop
    core_release_edge = stop_edge + left_out - 1;
    core_cycles(4);
    core_in_reset = 1'b0;
    apb_cycles(8);
    read_cycle(value);
    expect_ingress_clean("scan-mode core reset", 0);
  endtask

  // Workload run

  task automatic test_workload();
    int skew [4];
    int interval;
    logic [31:0] words [$];
    logic [31:0] rdata;
    bit received;
    int phase;

    set_watchdog(4000);
    load_signal("workload");
    random_skew(skew);
    bring_up_quiet(skew);
    lanes_drift(1, 1500);
    apb_expect(REG_BSEL_TAPS, 32'(BAND_TAPS), 32'hFF, "BSEL_TAPS");
    scan_mode_core_reset(skew);

    // The lane clocks stop while the coefficients load. The lanes carry nothing then, and their
    // edges would take most of the simulation time.
    lanes_held = 1'b1;
    load_filters("band_taps.hex", "prototype.hex");
    lanes_held = 1'b0;
    lanes_random_phase();
    apb_write(REG_EST_STEP, 32'hBCC);
    apb_write(REG_CTRL, 32'((1 << CTRL_PFB_EN) | (1 << CTRL_EST_EN)));
    apb_write(REG_COMMAND, CMD_FRAME_CLEAR);
    start_lanes(skew);

    // Every tap point against the model, in stream order
    ready_percent = 70;
    phase = random_range(0, 1);
    wait_vector(1000);
    capture(0, phase, words, received);
    if (received) begin
      check_ingress_capture(phase, words, 0, "workload, tap 0");
    end
    for (int tap = 1; tap <= 6; tap++) begin
      capture_against_window(tap, $sformatf("workload_tap%0d.hex", tap), $sformatf("workload, tap %0d", tap),
                             words, received);
    end

    // The filter bank's history is full by now, so the channels of the two bin-centre tones, one
    // of them odd, must read the same in both captured frames
    if (received) begin
      check_constant_channels(words);
    end

    // Throughput over the last frames, with reception on
    for (int slot_context = 0; slot_context < 16; slot_context++) begin
      apb_write(16'(REG_CHAN_SEL + 4 * slot_context), 32'(9'h100 | (slot_context * 16 + 10) % 256));
    end
    apb_write(REG_CTRL, 32'((1 << CTRL_RX_EN) | (1 << CTRL_PFB_EN) | (1 << CTRL_EST_EN)));
    apb_write_error(REG_COMMAND, CMD_CAPTURE_START, "capture with reception on");
    measure_frames(4, interval);
    expect_ingress_clean("workload", 1);
    apb_read(REG_FRAME_COUNT, rdata);
    $display("%0d channel vectors", rdata);
    $display("FIGURE frame_cycles %0d", interval);
    if (interval != 2048) begin
      fail($sformatf("channel vectors %0d cycles apart, expected 2048", interval));
    end
  endtask

  // Correction run

  task automatic test_correction();
    int skew [4];
    logic [31:0] rdata;
    logic [31:0] estimates [12];
    logic [31:0] words [$];
    bit received;
    bit estimate_match [3][256];
    longint frozen [3];
    longint first;
    longint count;
    bit found;

    set_watchdog(3000);
    load_signal("correction");
    random_skew(skew);
    bring_up_quiet(skew);
    lanes_drift(1, 1500);
    for (int tap = 0; tap < BAND_TAPS; tap++) begin
      apb_write(16'(REG_BSEL_COEF + 4 * tap), 32'h0);
    end
    apb_write(REG_EST_STEP, 32'h9AA);
    apb_write(REG_CTRL, 32'(1 << CTRL_EST_EN));
    start_lanes(skew);

    ready_percent = 80;
    capture_against_window(1, "correction_tap1.hex", "correction, tap 1", words, received);

    // Freeze the estimators, then every estimate must be the model's after one and the same vector
    load_window("correction_estimates.hex");
    first = longint'(window[1]);
    count = longint'(window[2]);
    wait_vector(longint'(window[0]));
    apb_write(REG_CTRL, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      apb_read(16'(REG_OFFSET_EST + 16 * lane), estimates[3 * lane]);
      apb_read(16'(REG_GAIN_EST + 16 * lane), estimates[3 * lane + 1]);
      apb_read(16'(REG_SKEW_EST + 16 * lane), estimates[3 * lane + 2]);
    end
    // The three estimators stop up to a few cycles apart, so each matches the model at a vector of
    // its own, and those vectors lie within four of each other
    for (int kind = 0; kind < 3; kind++) begin
      for (int vector = 0; vector < int'(count) && vector < 256; vector++) begin
        estimate_match[kind][vector] = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          if (estimates[3 * lane + kind] !== window[3 + 12 * vector + 3 * lane + kind]) begin
            estimate_match[kind][vector] = 1'b0;
          end
        end
      end
    end
    found = 1'b0;
    for (int vector = 4; vector < int'(count) - 4 && vector < 252 && !found; vector++) begin
      for (int kind = 0; kind < 3; kind++) begin
        frozen[kind] = -1;
        for (int near = vector - 4; near <= vector + 4; near++) begin
          if (estimate_match[kind][near] && frozen[kind] < 0) begin
            frozen[kind] = first + near;
          end
        end
      end
      found = frozen[0] >= 0 && frozen[1] >= 0 && frozen[2] >= 0;
    end
    if (found) begin
      $display("estimates frozen after vectors %0d (offset), %0d (gain), %0d (skew) match the model",
               frozen[0], frozen[1], frozen[2]);
    end else begin
      fail("the frozen estimates match the model at no vector of the window");
      for (int index = 0; index < 12; index++) begin
        $display("  estimate %0d: 0x%04h, model at the planned vector 0x%04h", index, estimates[index],
                 window[3 + 12 * 64 + index]);
      end
    end

    // Estimates hold while EST_EN is 0
    core_cycles(500);
    apb_read(REG_GAIN_EST + 16'h10, rdata);
    if (rdata !== estimates[4]) begin
      fail("GAIN_EST[1] moved with EST_EN off");
    end
    expect_ingress_clean("correction", 1);
  endtask

  // Band-select taps run

  // The firmware taps of model/band_taps.hex with AIS at channels -1 and +1, checked from the mixer
  // to the second halfband. The filter bank stays off, which saves the 4096 prototype writes.
  localparam logic [31:0] BANDTAPS_FCW = 32'h65400000;

  task automatic test_bandtaps();
    int skew [4];
    logic [31:0] words [$];
    bit received;

    set_watchdog(1500);
    load_signal("bandtaps");
    random_skew(skew);
    bring_up_quiet(skew);
    lanes_drift(1, 1500);
    load_filters("bandtaps_taps.hex", "");
    apb_write(REG_NCO_FCW, BANDTAPS_FCW);
    apb_expect(REG_NCO_FCW, BANDTAPS_FCW, 32'hFFFFFFFF, "NCO_FCW");
    apb_write(REG_EST_STEP, 32'hBCC);
    apb_write(REG_CTRL, 32'(1 << CTRL_EST_EN));
    start_lanes(skew);

    ready_percent = 70;
    for (int tap = 2; tap <= 5; tap++) begin
      capture_against_window(tap, $sformatf("bandtaps_tap%0d.hex", tap),
                             $sformatf("band-select taps, tap %0d", tap), words, received);
    end
    expect_ingress_clean("band-select taps", 1);
  endtask

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  // Leakage from the other tone alternates in sign from frame to frame, so a small change is
  // allowed; the fault this guards against inverts an odd channel
  task automatic check_constant_channels(logic [31:0] words [$]);
    int channels [2];
    logic [31:0] value;
    logic signed [15:0] first_i;
    logic signed [15:0] first_q;
    logic signed [15:0] next_i;
    logic signed [15:0] next_q;
    channels = '{10, 77};
    foreach (channels[index]) begin
      value = words[2 + channels[index]];
      first_i = value[15:0];
      first_q = value[31:16];
      value = words[2 + 256 + channels[index]];
      next_i = value[15:0];
      next_q = value[31:16];
      $display("channel %0d in frames %0d and %0d: (%0d, %0d) and (%0d, %0d)", channels[index], words[1],
               words[1] + 1, first_i, first_q, next_i, next_q);
      if (32 * (absolute(first_i - next_i) + absolute(first_q - next_q)) > absolute(first_i) + absolute(first_q)) begin
        fail($sformatf("channel %0d changes from frame to frame", channels[index]));
      end
      if (absolute(first_i) + absolute(first_q) < 200) begin
        fail($sformatf("channel %0d carries no tone", channels[index]));
      end
    end
  endtask

  // Injection run

  localparam int KIND_NORMAL = 0;
  localparam int KIND_STALLED = 1;
  localparam int KIND_DROPPED = 2;
  localparam int KIND_BAD_CRC = 3;
  localparam int KIND_ABORT = 4;

  int stream_case_position = 0;

  task automatic read_slot_phase(output longint phase);
    logic [31:0] rdata;
    apb_read(REG_SLOT_PHASE, rdata);
    phase = longint'(rdata);
  endtask

  // One frame of the injection file into its context; the packet's model words stay in the file
  task automatic inject_frame(output int kind, output int slot_context, output int packet_words,
                              output int packet_position, output longint phase_low, output longint phase_high);
    int sample_count;
    longint start_edge;
    kind = int'(stream_case[stream_case_position]);
    slot_context = int'(stream_case[stream_case_position + 1]);
    sample_count = int'(stream_case[stream_case_position + 2]);
    packet_words = int'(stream_case[stream_case_position + 3]);
    stream_case_position += 4;
    apb_write(REG_INJECT_CTRL, 32'(9'h100 | slot_context));
    read_slot_phase(phase_low);
    start_edge = core_edges;
    for (int index = 0; index < sample_count; index++) begin
      apb_write(REG_INJECT_SAMPLE, stream_case[stream_case_position + index]);
    end
    read_slot_phase(phase_high);
    stream_case_position += sample_count;
    packet_position = stream_case_position;
    stream_case_position += packet_words;
    $display("%0d samples injected into context %0d in %0d cycles", sample_count, slot_context,
             core_edges - start_edge);
  endtask

  // Header and payload against the model; the slot and phase come from the live timebase
  task automatic check_message(int packet_words, int packet_position, int slot, longint phase_low,
                               longint phase_high, string what);
    logic [31:0] words [$];
    bit received;
    logic [31:0] expected;
    wait_packet(20000, words, received);
    if (!received) begin
      fail({what, ": no message packet"});
      return;
    end
    if (words.size() != packet_words) begin
      fail($sformatf("%s: packet of %0d words, model %0d", what, words.size(), packet_words));
    end
    expected = stream_case[packet_position] | 32'(slot);
    if (words[0] !== expected) begin
      fail($sformatf("%s: header 0x%08h, model 0x%08h", what, words[0], expected));
    end
    if (longint'(words[1]) < phase_low || longint'(words[1]) > phase_high) begin
      fail($sformatf("%s: slot phase %0d outside %0d..%0d", what, words[1], phase_low, phase_high));
    end
    for (int index = 2; index < packet_words && index < words.size(); index++) begin
      if (words[index] !== stream_case[packet_position + index]) begin
        fail($sformatf("%s: word %0d is 0x%08h, model 0x%08h", what, index, words[index],
                       stream_case[packet_position + index]));
      end
    end
  endtask

  task automatic test_inject();
    int skew [4];
    int frames;
    int kind;
    int slot_context;
    int packet_words;
    int packet_position;
    int stalled_words;
    int stalled_position;
    int stalled_slot;
    int messages;
    longint phase_low;
    longint phase_high;
    longint stalled_low;
    longint stalled_high;
    logic [31:0] rdata;
    logic [31:0] words [$];
    bit received;
    int slot;
    logic [15:0] used_contexts;
    int next_kind;
    int next_context;

    set_watchdog(20000);
    foreach (stream_case[index]) begin
      stream_case[index] = '0;
    end
    $readmemh("tests/cases/inject.hex", stream_case);
    frames = int'(stream_case[0]);
    stream_case_position = 1;
    use_counting_pattern();
    random_skew(skew);
    bring_up_quiet(skew);

    // Messages enter by injection alone, so the lanes wait with their clocks stopped
    lanes_held = 1'b1;
    apb_expect(REG_DEMOD_CFG, DEMOD_CFG_RESET, 32'hFFFFFFFF, "DEMOD_CFG reset value");
    apb_write(REG_CTRL, 32'(1 << CTRL_RX_EN));
    slot = 1234;
    apb_write(REG_SLOT, 32'(slot));
    ready_percent = 60;
    messages = 0;
    stalled_words = 0;
    used_contexts = '0;

    for (int frame = 0; frame < frames; frame++) begin
      if (int'(stream_case[stream_case_position]) == KIND_STALLED) begin
        ready_stop_after = 6;
      end
      inject_frame(kind, slot_context, packet_words, packet_position, phase_low, phase_high);
      used_contexts[slot_context] = 1'b1;
      case (kind)
        KIND_NORMAL: begin
          check_message(packet_words, packet_position, slot, phase_low, phase_high,
                        $sformatf("message in context %0d", slot_context));
          messages++;
        end

        // Stalled after word 5: no capture may start while it waits
        KIND_STALLED: begin
          wait_stream_stopped(5000, "message stalled after word 5");
          stalled_words = packet_words;
          stalled_position = packet_position;
          stalled_slot = slot;
          stalled_low = phase_low;
          stalled_high = phase_high;
          core_cycles(20);
          apb_read(REG_STATUS, rdata);
          if (rdata[STATUS_CAPTURE_READY] || rdata[STATUS_STREAM_IDLE]) begin
            fail($sformatf("STATUS 0x%02h with a message stalled", rdata));
          end
          apb_write(REG_CTRL, 32'h0);
          apb_write_error(REG_COMMAND, CMD_CAPTURE_START, "capture with a message stalled");
          apb_write(REG_CTRL, 32'(1 << CTRL_RX_EN));
          slot += 7;
          apb_write(REG_SLOT, 32'(slot));
        end

        // A second frame on the stalled context is dropped, and the queued header keeps its slot and length
        KIND_DROPPED: begin
          core_cycles(400);
          apb_expect(REG_DROP_COUNT, 32'd1, 32'hFFFF, "DROP_COUNT after a frame on a busy slot");
          stream_resume();
          check_message(stalled_words, stalled_position, stalled_slot, stalled_low, stalled_high,
                        "stalled message after a dropped frame");
          messages++;
          core_cycles(200);
          if (packet_lengths.size() != 0) begin
            fail("the dropped frame was sent");
          end
        end

        // A bad CRC is counted and sends nothing; the context is cleared first by RX_EN
        KIND_BAD_CRC: begin
          core_cycles(400);
          apb_expect(REG_CRC_ERROR_COUNT, 32'd1, 32'hFFFF, "CRC_ERROR_COUNT after a bad frame");
          if (packet_lengths.size() != 0) begin
            fail("a frame with a bad CRC was sent");
          end
        end

        // Seven ones inside a frame end it, counted as an abort
        KIND_ABORT: begin
          core_cycles(400);
          apb_expect(REG_ABORT_COUNT, 32'd1, 32'hFFFF, "ABORT_COUNT after an aborted frame");
          apb_expect(REG_CRC_ERROR_COUNT, 32'd1, 32'hFFFF, "CRC_ERROR_COUNT after an aborted frame");
          if (packet_lengths.size() != 0) begin
            fail("an aborted frame was sent");
          end
        end

        default: fail($sformatf("unknown frame kind %0d in the injection file", kind));
      endcase

      // A context that takes a second frame starts from zero, as the model does, except for the
      // frame that a stalled message makes the store drop
      if (frame + 1 < frames) begin
        next_kind = int'(stream_case[stream_case_position]);
        next_context = int'(stream_case[stream_case_position + 1]);
        if (next_kind != KIND_DROPPED && used_contexts[next_context]) begin
          apb_write(REG_CTRL, 32'h0);
          apb_write(REG_CTRL, 32'(1 << CTRL_RX_EN));
        end
      end
    end
    apb_expect(REG_MSG_COUNT, 32'(messages), 32'hFFFF, "MSG_COUNT at the end");
    apb_expect(REG_DROP_COUNT, 32'd1, 32'hFFFF, "DROP_COUNT at the end");
    apb_expect(REG_CRC_ERROR_COUNT, 32'd1, 32'hFFFF, "CRC_ERROR_COUNT at the end");
    apb_expect(REG_ABORT_COUNT, 32'd1, 32'hFFFF, "ABORT_COUNT at the end");

    // Counters clear, and a capture works again once reception is off
    apb_write(REG_COMMAND, CMD_COUNTER_CLEAR);
    apb_expect(REG_MSG_COUNT, 32'd0, 32'hFFFF, "MSG_COUNT after COUNTER_CLEAR");
    apb_expect(REG_DROP_COUNT, 32'd0, 32'hFFFF, "DROP_COUNT after COUNTER_CLEAR");
    apb_expect(REG_CRC_ERROR_COUNT, 32'd0, 32'hFFFF, "CRC_ERROR_COUNT after COUNTER_CLEAR");
    apb_expect(REG_ABORT_COUNT, 32'd0, 32'hFFFF, "ABORT_COUNT after COUNTER_CLEAR");
    apb_write(REG_CTRL, 32'h0);
    lanes_held = 1'b0;
    lanes_random_phase();
    start_lanes(skew);
    capture(0, 1, words, received);
    if (received) begin
      check_ingress_capture(1, words, aligned_word, "capture after the messages");
    end
  endtask

  // Error run

  task automatic test_errors();
    int skew [4];
    logic [31:0] rdata;
    logic [31:0] words [$];
    bit received;
    bit slverr;
    bit completed;
    logic [15:0] unmapped [$];
    logic [15:0] read_only [$];
    longint pair_edge_ps;
    int register_cycles;

    set_watchdog(4000);
    use_counting_pattern();
    skew = '{0, 1, 2, 1};
    bring_up(skew);
    lanes_drift(1, 1000);
    held_snapshot();
    held_write_all();

    // Unmapped addresses, some of them aliases of registers if address bits were dropped
    unmapped = '{16'h0034, 16'h003C, 16'h0044, 16'h005C, 16'h008C, 16'h009C, 16'h00CC, 16'h00D0, 16'h00FC,
                 16'h011C, 16'h0128, 16'h0150, 16'h01FC, 16'h0240, 16'h03FC, 16'h0600, 16'h0800, 16'h1004,
                 16'h4100, 16'h8004, 16'hC200, 16'hFFFC};
    foreach (unmapped[index]) begin
      apb_read_error(unmapped[index], "unmapped");
      apb_write_error(unmapped[index], random32(), "unmapped");
    end
    held_check("writes to unmapped addresses", -1, '0, 1'b0);

    // Read-only registers
    read_only = '{REG_ID, REG_STATUS, REG_INGRESS_FAULT, REG_FIRST_VECTOR_TIME, REG_ALIGN_COUNT,
                  REG_TIMEOUT_COUNT, REG_CYCLE, REG_SLOT_PHASE, REG_FRAME_COUNT, REG_FRAME_INTERVAL_MAX,
                  REG_BSEL_TAPS, REG_MSG_COUNT, REG_CRC_ERROR_COUNT, REG_DROP_COUNT, REG_ABORT_COUNT};
    for (int lane = 0; lane < 4; lane++) begin
      read_only.push_back(16'(REG_OFFSET_EST + 16 * lane));
      read_only.push_back(16'(REG_GAIN_EST + 16 * lane));
      read_only.push_back(16'(REG_SKEW_EST + 16 * lane));
    end
    foreach (read_only[index]) begin
      apb_write_error(read_only[index], 32'hFFFFFFFF, "read-only");
    end
    apb_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    apb_expect(REG_BSEL_TAPS, 32'(BAND_TAPS), 32'hFFFFFFFF, "BSEL_TAPS");
    expect_ingress_clean("writes to read-only registers", 1);

    // Write-only and pulse registers read 0 without error
    apb_expect(REG_COMMAND, 32'h0, 32'hFFFFFFFF, "COMMAND read");
    apb_expect(REG_INJECT_SAMPLE, 32'h0, 32'hFFFFFFFF, "INJECT_SAMPLE read");

    // SLOT range
    apb_write(REG_SLOT, 32'd2249);
    apb_write_error(REG_SLOT, 32'd2250, "slot above 2249");
    apb_write_error(REG_SLOT, 32'd4095, "slot above 2249");
    apb_expect(REG_SLOT, 32'd2249, 32'hFFF, "SLOT after refused writes");
    apb_write(REG_SLOT, 32'h000FF345);
    apb_expect(REG_SLOT, 32'h345, 32'hFFFFFFFF, "SLOT with upper bits set");

    // CAPTURE tap range
    apb_write(REG_CAPTURE, 32'h16);
    for (int tap = 7; tap < 16; tap++) begin
      apb_write_error(REG_CAPTURE, 32'(tap), "tap above 6");
    end
    apb_expect(REG_CAPTURE, 32'h16, 32'h3F, "CAPTURE after refused writes");

    // A band-select tap read takes two core cycles longer than a write. Each pair makes a refused
    // write and, 21 APB cycles later, a tap read at the same phase of the two clocks to within
    // 62 ps. Pairs start 41 APB cycles apart, so their phases step back through the core period
    // by 344 ps.
    pair_edge_ps = apb_start_ps + ((now_ps() - apb_start_ps) / 20000 + 2) * 20000;
    for (int pair = 0; pair < 30; pair++) begin
      #(ps_to_ns(pair_edge_ps - 1000 - now_ps()));
      apb_write_error(REG_ID, 32'h0, "read-only");
      register_cycles = apb_access_cycles;
      #(ps_to_ns(pair_edge_ps + 21 * 20000 - 1000 - now_ps()));
      apb_read(16'(REG_BSEL_COEF + 4 * (pair % BAND_TAPS)), rdata);
      if (apb_access_cycles <= register_cycles) begin
        fail($sformatf("band-select tap read of %0d APB cycles, a write at the same phase %0d",
                       apb_access_cycles, register_cycles));
      end
      pair_edge_ps += 41 * 20000;
    end

    // BSEL_COEF beyond the taps, PFB_COEF_DATA while the filter bank runs
    for (int tap = BAND_TAPS; tap < 128; tap += 7) begin
      apb_write_error(16'(REG_BSEL_COEF + 4 * tap), 32'h1234, "band-select tap beyond BAND_TAPS");
      apb_read_error(16'(REG_BSEL_COEF + 4 * tap), "band-select tap beyond BAND_TAPS");
    end
    apb_write(REG_PFB_COEF_ADDR, 32'd100);
    apb_write(REG_PFB_COEF_DATA, 32'h0000ABCD);
    apb_write(REG_PFB_COEF_DATA, 32'h00001357);
    apb_expect(REG_PFB_COEF_ADDR, 32'd102, 32'hFFF, "PFB_COEF_ADDR after two writes");
    apb_write(REG_CTRL, 32'(1 << CTRL_PFB_EN));
    apb_write_error(REG_PFB_COEF_DATA, 32'h5555, "prototype write with PFB_EN");
    apb_read_error(REG_PFB_COEF_DATA, "prototype read with PFB_EN");
    apb_expect(REG_PFB_COEF_ADDR, 32'd102, 32'hFFF, "PFB_COEF_ADDR after refused accesses");
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_PFB_COEF_ADDR, 32'd100);
    apb_expect(REG_PFB_COEF_DATA, 32'h0000ABCD, 32'hFFFFFFFF, "prototype read-back");
    apb_expect(REG_PFB_COEF_DATA, 32'h00001357, 32'hFFFFFFFF, "prototype read-back");

    // Capture rules: a capture stalled after word 5 refuses RX_EN, CAPTURE and a second start
    held_write_all();
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_CAPTURE, 32'h0);
    stream_flush();
    ready_percent = 100;
    ready_stop_after = 6;
    apb_write(REG_COMMAND, CMD_CAPTURE_START);
    wait_stream_stopped(5000, "capture stalled after word 5");
    apb_read(REG_STATUS, rdata);
    if (!rdata[STATUS_CAPTURE_ACTIVE] || rdata[STATUS_CAPTURE_READY]) begin
      fail($sformatf("STATUS 0x%02h with a capture stalled", rdata));
    end
    apb_write_error(REG_CTRL, 32'(1 << CTRL_RX_EN), "RX_EN with a capture active");
    apb_expect(REG_CTRL, 32'h0, 32'hF, "CTRL after a refused RX_EN");
    apb_write_error(REG_CAPTURE, 32'h1, "CAPTURE with a capture active");
    apb_write_error(REG_COMMAND, CMD_CAPTURE_START, "second capture start");
    core_cycles(300);
    ready_percent = 15;
    stream_resume();
    wait_packet(20000, words, received);
    if (!received || words.size() != CAPTURE_WORDS + 2) begin
      fail("stalled capture packet incomplete");
    end else begin
      check_ingress_capture(0, words, aligned_word, "capture stalled after word 5 and under back-pressure");
    end
    apb_read(REG_STATUS, rdata);
    if (rdata[STATUS_CAPTURE_ACTIVE] || !rdata[STATUS_CAPTURE_READY] || !rdata[STATUS_STREAM_IDLE]) begin
      fail($sformatf("STATUS 0x%02h after the capture", rdata));
    end
    apb_write(REG_CTRL, 32'(1 << CTRL_RX_EN));
    apb_write_error(REG_COMMAND, CMD_CAPTURE_START, "capture with reception on");
    apb_write(REG_CTRL, 32'h0);
    ready_percent = 100;

    // Any access while the core is in reset
    core_reset_assert();
    apb_cycles(7);
    apb_read_error(REG_ID, "core in reset");
    apb_write_error(REG_NCO_FCW, 32'h12345678, "core in reset");
    apb_read_error(REG_NCO_FCW, "core in reset");
    apb_cycles(random_range(0, 3));
    core_reset_release();
    wait (!core_in_reset);
    apb_cycles(8);
    apb_expect(REG_NCO_FCW, NCO_FCW_RESET, 32'hFFFFFFFF, "NCO_FCW after writes during the core reset");
    wait_aligned(1500, "after the core reset");
    measure_latency("after the core reset");
    held_write_all();

    // Flag misalignment while aligned: fault, realignment, and FAULT_CLEAR
    lane_moved_flag[2] = ((lane_word[2] + 40) / FLAG_INTERVAL + 1) * FLAG_INTERVAL;
    core_cycles(600);
    apb_expect(REG_INGRESS_FAULT, 32'h100, 32'h1FF, "INGRESS_FAULT after a moved flag");
    wait_aligned(1500, "after a moved flag");
    apb_expect(REG_ALIGN_COUNT, 32'd2, 32'hFFFF, "ALIGN_COUNT after a moved flag");
    apb_write(REG_COMMAND, CMD_FAULT_CLEAR);
    apb_expect(REG_INGRESS_FAULT, 32'h0, 32'h1FF, "INGRESS_FAULT after FAULT_CLEAR");

    // Underrun: lane 2's clock stops for three cycles
    lane_pause_cycles[2] = 3;
    core_cycles(100);
    apb_read(REG_INGRESS_FAULT, rdata);
    if (rdata[8:0] !== 9'h040) begin
      fail($sformatf("INGRESS_FAULT 0x%03h after lane 2 paused, expected the lane 2 underrun", rdata[8:0]));
    end
    wait_aligned(1500, "after an underrun");
    apb_write(REG_COMMAND, CMD_FAULT_CLEAR);

    // Overflow: lane 1 runs at twice the rate for 36 words, then pauses to return to its phase
    lane_fast_cycles[1] = 72;
    wait (lane_fast_cycles[1] == 0);
    lane_pause_cycles[1] = 36;
    core_cycles(100);
    apb_read(REG_INGRESS_FAULT, rdata);
    if (!rdata[1]) begin
      fail($sformatf("INGRESS_FAULT 0x%03h after lane 1 ran fast, expected the lane 1 overflow", rdata[8:0]));
    end
    core_cycles(600);
    wait_aligned(1500, "after an overflow");
    apb_write(REG_COMMAND, CMD_FAULT_CLEAR);
    apb_expect(REG_INGRESS_FAULT, 32'h0, 32'h1FF, "INGRESS_FAULT at the end");
    held_check("error run", -1, '0, 1'b0);
  endtask

  // Main

  initial begin
    real plusarg_period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("drift_span_ps=%d", drift_span_ps));
    void'($value$plusargs("core_release_lead_ps=%d", core_release_lead_ps));
    if ($value$plusargs("period_ns=%f", plusarg_period)) begin
      period_ns = plusarg_period;
    end
    half_ps = longint'(period_ns * 500.0);
    period_ps = 2 * half_ps;
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    void'(random32());
    ready_state ^= random_state;
    apb_start_ps = longint'(random_range(1000, 19000));
    for (int lane = 0; lane < 4; lane++) begin
      lane_start_ps[lane] = longint'(random_range(500, int'(period_ps) - 1));
    end
    set_watchdog(100);
    $display("run %s, seed %0d, core period %0d ps", test_name, seed, period_ps);
    clocks_ready = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    lane_rst_n = '0;

    case (test_name)
      "workload": test_workload();
      "ingress": test_ingress();
      "correction": test_correction();
      "inject": test_inject();
      "resets": test_resets();
      "latency": test_latency();
      "errors": test_errors();
      "bandtaps": test_bandtaps();
      default: fail({"unknown run ", test_name});
    endcase
    if (latency_count > 0) begin
      report_latency();
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
      $error("run failed");
    end
    $finish;
  end

endmodule
