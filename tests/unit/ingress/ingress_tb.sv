// Ingress unit testbench: drifting lane clocks, lane skew, resets and faults
module ingress_tb;
  import aisrx_pkg::*;

  localparam int CORE_HALF_PS = 4883;
  localparam int WORDS = 4096;
  localparam int DATA_DELAY_PS = 2000;
  localparam int DRIFT_WINDOW_PS = 3900;
  localparam int RESET_CYCLES = 8;
  localparam int ALIGN_WAIT_CYCLES = 2 * 256 + 80;
  localparam int LATENCY_MIN = 5;
  localparam int LATENCY_MAX = 6;
  localparam int LATENCY_LIMIT = 8;

  // Random numbers
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % int'(high - low + 1));
  endfunction

  // Clocks and resets
  logic             core_clk = 1'b0;
  logic [LANES-1:0] lane_clk = '0;
  logic             core_hold = 1'b0;
  logic             core_rst_pin = 1'b0;
  logic [LANES-1:0] lane_rst_pin = '0;
  logic             core_rst_n;
  logic [LANES-1:0] lane_rst_n;

  // Core edges fall on half picoseconds and lane edges on whole ones, so they never coincide
  initial begin
    #0.5;
    forever begin
      #(CORE_HALF_PS);
      if (!core_hold || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // Lane words
  logic [LANES*13-1:0]          lane_table [WORDS];
  logic [LANES*SAMPLE_BITS-1:0] expected [WORDS];
  int                           word_index [LANES];
  realtime                      write_time [LANES][WORDS];
  int                           slip [LANES];
  logic [SAMPLE_BITS-1:0]       pin_data [LANES];
  logic [LANES-1:0]             pin_flag;
  int                           drift_offset [LANES];
  int                           drift_center [LANES];
  int                           drift_step [LANES];
  int                           start_delay [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rst_sync u_lane_rst (
      .clk       (lane_clk[lane]),
      .rst_in_n  (lane_rst_pin[lane]),
      .test_mode (1'b0),
      .rst_out_n (lane_rst_n[lane])
    );

    // Frequency-locked clock with a slow phase drift that turns at the window edges
    initial begin
      #1;
      #(start_delay[lane]);
      forever begin
        #(CORE_HALF_PS + drift_step[lane]);
        lane_clk[lane] = 1'b1;
        #(CORE_HALF_PS + drift_step[lane]);
        lane_clk[lane] = 1'b0;
        drift_offset[lane] += 2 * drift_step[lane];
        if (drift_offset[lane] > drift_center[lane] + DRIFT_WINDOW_PS) begin
          drift_step[lane] = -drift_step[lane];
        end else if (drift_offset[lane] < drift_center[lane] - DRIFT_WINDOW_PS) begin
          drift_step[lane] = -drift_step[lane];
        end
      end
    end

    // The word on the pin is written at this edge, the next follows 2 ns later
    initial begin
      forever begin
        @(posedge lane_clk[lane]);
        write_time[lane][word_index[lane] % WORDS] = $realtime;
        #(DATA_DELAY_PS);
        word_index[lane] = word_index[lane] + 1 + slip[lane];
        slip[lane] = 0;
        {pin_flag[lane], pin_data[lane]} = lane_table[word_index[lane] % WORDS][lane*13 +: 13];
      end
    end
  end

  // Device under test
  logic [31:0]                  cycle_count = '0;
  logic                         fault_clear = 1'b0;
  logic                         counter_clear = 1'b0;
  logic                         vec_valid;
  logic [LANES*SAMPLE_BITS-1:0] vec_data;
  logic                         aligned;
  logic [LANES-1:0]             fault_overflow;
  logic [LANES-1:0]             fault_underrun;
  logic                         fault_misalign;
  logic [31:0]                  first_vector_time;
  logic [15:0]                  align_count;
  logic [15:0]                  timeout_count;

  ingress dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .scan_en           (1'b0),
    .lane_data         ({pin_data[3], pin_data[2], pin_data[1], pin_data[0]}),
    .lane_flag         (pin_flag),
    .cycle_count       (cycle_count),
    .fault_clear       (fault_clear),
    .counter_clear     (counter_clear),
    .vec_valid         (vec_valid),
    .vec_data          (vec_data),
    .aligned           (aligned),
    .fault_overflow    (fault_overflow),
    .fault_underrun    (fault_underrun),
    .fault_misalign    (fault_misalign),
    .first_vector_time (first_vector_time),
    .align_count       (align_count),
    .timeout_count     (timeout_count)
  );

  // Checks at every core edge
  realtime edge_time [64];
  int     edge_count = 0;
  int     errors = 0;
  int     alignments = 0;
  int     counted = 0;
  int     latency = 0;
  int     latency_low = 1000;
  int     latency_high = 0;
  int     vector_index = -1;
  int     vectors = 0;
  bit     data_check = 1'b1;
  bit     previous_valid = 1'b0;
  int     time_check_edge = -1;
  logic [31:0] time_expected;
  int     alignment_edge = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  function automatic int find_flagged(logic [SAMPLE_BITS-1:0] lane0);
    for (int index = 0; index < WORDS; index += 256) begin
      if (expected[index][SAMPLE_BITS-1:0] == lane0) begin
        return index;
      end
    end
    return -1;
  endfunction

  always @(posedge core_clk) begin
    realtime written;
    realtime set_time;
    int     count;

    edge_count++;
    edge_time[edge_count % 64] = $realtime;

    if (vec_valid !== aligned) begin
      fail($sformatf("vec_valid %b differs from aligned %b", vec_valid, aligned));
    end

    if (!core_rst_n || counter_clear) begin
      counted = 0;
    end
    if (vec_valid && !previous_valid) begin
      alignments++;
      counted++;
      alignment_edge = edge_count;
      vector_index = find_flagged(vec_data[SAMPLE_BITS-1:0]);
      if (vector_index < 0) begin
        fail($sformatf("first vector %h is not a flagged word", vec_data));
        vector_index = 0;
      end

      // Core edges after the last lane's write of the flagged word, up to the edge that set vec_valid
      written = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_time[lane][vector_index] > written) begin
          written = write_time[lane][vector_index];
        end
      end
      set_time = edge_time[(edge_count - 1) % 64];
      count = 0;
      for (int back = 1; back < 64; back++) begin
        if (edge_time[(edge_count - back) % 64] > written && edge_time[(edge_count - back) % 64] <= set_time) begin
          count++;
        end
      end
      latency = count;
      if (count < latency_low) begin
        latency_low = count;
      end
      if (count > latency_high) begin
        latency_high = count;
      end
      if (count < LATENCY_MIN || count > LATENCY_MAX) begin
        fail($sformatf("latency %0d core cycles outside %0d to %0d", count, LATENCY_MIN, LATENCY_MAX));
      end
      time_expected = cycle_count;
      time_check_edge = edge_count + 2;
      data_check = 1'b1;
    end

    if (vec_valid) begin
      vectors++;
      if (data_check && vec_data !== expected[vector_index]) begin
        fail($sformatf("vector %0d is %h, expected %h", vector_index, vec_data, expected[vector_index]));
      end
      vector_index = (vector_index + 1) % WORDS;
    end
    previous_valid = vec_valid;

    if (edge_count == time_check_edge && first_vector_time !== time_expected) begin
      fail($sformatf("first_vector_time %0d, expected %0d", first_vector_time, time_expected));
    end

    cycle_count <= core_rst_n ? cycle_count + 32'd1 : 32'd0;
  end

  // Scenario tasks
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_lane0_word(input int position);
    while ((word_index[0] % 256) != ((position % 256) + 256) % 256) begin
      @(posedge lane_clk[0]);
    end
  endtask

  task automatic set_skews(input int skew0, input int skew1, input int skew2, input int skew3);
    int base;
    base = word_index[0] + 16;
    word_index[0] = base - skew0;
    word_index[1] = base - skew1;
    word_index[2] = base - skew2;
    word_index[3] = base - skew3;
  endtask

  task automatic expect_faults(input logic [3:0] overflow, input logic [3:0] underrun, input logic misalign,
                               input string where);
    if (fault_overflow !== overflow || fault_underrun !== underrun || fault_misalign !== misalign) begin
      fail($sformatf("%s: faults overflow %b underrun %b misalign %b, expected %b %b %b", where,
                     fault_overflow, fault_underrun, fault_misalign, overflow, underrun, misalign));
    end
  endtask

  task automatic clear_faults();
    @(negedge core_clk);
    fault_clear = 1'b1;
    @(negedge core_clk);
    fault_clear = 1'b0;
    @(negedge core_clk);
    expect_faults('0, '0, 1'b0, "after fault_clear");
  endtask

  task automatic wait_aligned(input string where);
    int waited;
    int count_before;
    count_before = alignments;
    waited = 0;
    while (alignments == count_before && waited < ALIGN_WAIT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (alignments == count_before) begin
      fail($sformatf("%s: no alignment within %0d cycles", where, ALIGN_WAIT_CYCLES));
    end
  endtask

  // Reset of the chosen domains, released when lane 0 has word (flag + offset) on its pin
  task automatic reset_release(input logic core, input logic [3:0] lanes, input int offset, input string where);
    int timeouts_before;
    timeouts_before = timeout_count;
    if (core) begin
      core_rst_pin = 1'b0;
    end
    lane_rst_pin = lane_rst_pin & ~lanes;
    repeat (RESET_CYCLES + random_range(0, 6)) @(posedge lane_clk[0]);
    wait_lane0_word(offset);
    if (core) begin
      core_rst_pin = 1'b1;
    end
    lane_rst_pin = lane_rst_pin | lanes;
    wait_aligned(where);
    $display("%-14s offset %3d  latency %0d  timeouts %0d  faults %b %b %b", where, offset, latency,
             core ? int'(timeout_count) : int'(timeout_count) - timeouts_before,
             fault_overflow, fault_underrun, fault_misalign);
  endtask

  // Each chosen pin low for exactly the minimum number of its own clock cycles
  task automatic short_reset(input logic core, input logic [3:0] lanes);
    fork
      begin
        if (core) begin
          @(posedge core_clk);
          core_rst_pin = 1'b0;
          repeat (RESET_CYCLES) @(posedge core_clk);
          core_rst_pin = 1'b1;
        end
      end
      begin
        if (lanes[0]) begin
          @(posedge lane_clk[0]);
          lane_rst_pin[0] = 1'b0;
          repeat (RESET_CYCLES) @(posedge lane_clk[0]);
          lane_rst_pin[0] = 1'b1;
        end
      end
      begin
        if (lanes[1]) begin
          @(posedge lane_clk[1]);
          lane_rst_pin[1] = 1'b0;
          repeat (RESET_CYCLES) @(posedge lane_clk[1]);
          lane_rst_pin[1] = 1'b1;
        end
      end
      begin
        if (lanes[2]) begin
          @(posedge lane_clk[2]);
          lane_rst_pin[2] = 1'b0;
          repeat (RESET_CYCLES) @(posedge lane_clk[2]);
          lane_rst_pin[2] = 1'b1;
        end
      end
      begin
        if (lanes[3]) begin
          @(posedge lane_clk[3]);
          lane_rst_pin[3] = 1'b0;
          repeat (RESET_CYCLES) @(posedge lane_clk[3]);
          lane_rst_pin[3] = 1'b1;
        end
      end
    join
  endtask

  // Scenarios
  initial begin
    string vector_path;
    int    seed;
    int    timeouts_before;
    int    aligned_before;
    int    late_offset;

    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = "build/unit/ingress";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("late=%d", late_offset)) begin
      late_offset = -2;
    end
    random_state = 32'h9E3779B9 ^ seed;
    $readmemh({vector_path, "/lanes.hex"}, lane_table);
    $readmemh({vector_path, "/expected.hex"}, expected);
    if (expected[WORDS-1] === 'x) begin
      $fatal(1, "vectors missing in %s", vector_path);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      start_delay[lane] = random_range(0, 2 * CORE_HALF_PS - 1);
      drift_step[lane] = random_range(0, 1) ? 3 : -3;
      drift_center[lane] = random_range(-DRIFT_WINDOW_PS / 2, DRIFT_WINDOW_PS / 2);
      drift_offset[lane] = 0;
      word_index[lane] = random_range(0, WORDS - 1);
      slip[lane] = 0;
      pin_data[lane] = '0;
    end
    pin_flag = '0;

    // Start: all domains in reset, random skews up to 8 words
    core_cycles(12);
    set_skews(random_range(0, 8), random_range(0, 8), random_range(0, 8), random_range(0, 8));
    reset_release(1'b1, 4'hF, random_range(-40, 40), "start");
    core_cycles(2000);
    expect_faults('0, '0, 1'b0, "drift after start");

    // Lane 3 eight words late, reset released after the other flags: one timeout, then the next flags
    core_rst_pin = 1'b0;
    lane_rst_pin = '0;
    core_cycles(4);
    set_skews(0, 0, 0, 8);
    reset_release(1'b1, 4'hF, late_offset, "late lane 3");
    if (timeout_count != 1) begin
      fail($sformatf("late lane 3: timeout_count %0d, expected 1", timeout_count));
    end
    expect_faults('0, '0, 1'b0, "late lane 3");

    // Lane 1 reset across its flag while searching: one timeout, then the next flags
    core_rst_pin = 1'b0;
    lane_rst_pin = '0;
    core_cycles(4);
    set_skews(random_range(0, 8), random_range(0, 8), random_range(0, 8), random_range(0, 8));
    core_rst_pin = 1'b1;
    lane_rst_pin = '1;
    wait_lane0_word(-40);
    aligned_before = alignments;
    lane_rst_pin[1] = 1'b0;
    wait_lane0_word(12);
    lane_rst_pin[1] = 1'b1;
    wait_aligned("lane 1 across flag");
    $display("%-14s latency %0d  timeouts %0d", "lane 1 reset", latency, timeout_count);
    if (timeout_count != 1 || alignments != aligned_before + 1) begin
      fail($sformatf("lane 1 across flag: timeout_count %0d, expected 1", timeout_count));
    end
    expect_faults('0, '0, 1'b0, "lane 1 across flag");

    // Twelve words between the earliest and the latest flag align without a timeout
    core_rst_pin = 1'b0;
    lane_rst_pin = '0;
    core_cycles(4);
    set_skews(12, 0, 7, 3);
    reset_release(1'b1, 4'hF, -60, "skew 12");
    if (timeout_count != 0) begin
      fail($sformatf("skew 12: timeout_count %0d, expected 0", timeout_count));
    end

    // Counters clear
    @(negedge core_clk);
    counter_clear = 1'b1;
    @(negedge core_clk);
    counter_clear = 1'b0;
    if (align_count != 0 || timeout_count != 0) begin
      fail("counter_clear left a count");
    end

    // Release swept over the skew window, for every reset domain
    for (int offset = -6; offset <= 14; offset++) begin
      for (int domain = 0; domain < 6; domain++) begin
        if (domain == 0) begin
          lane_rst_pin = '0;
          core_rst_pin = 1'b0;
          core_cycles(4);
          set_skews(random_range(0, 8), random_range(0, 8), random_range(0, 8), random_range(0, 8));
          reset_release(1'b1, 4'hF, offset, "all");
          expect_faults('0, '0, 1'b0, "all");
        end else if (domain == 1) begin
          reset_release(1'b1, 4'h0, offset, "core");
          expect_faults('0, '0, 1'b0, "core");
        end else begin
          reset_release(1'b0, 4'(1 << (domain - 2)), offset, $sformatf("lane %0d", domain - 2));
          expect_faults('0, 4'(1 << (domain - 2)), 1'b0, $sformatf("lane %0d", domain - 2));
          clear_faults();
        end
        core_cycles(random_range(20, 300));
      end
    end

    // Minimum-length resets at random points, including during searches and flushes
    for (int trial = 0; trial < 60; trial++) begin
      logic       core_pulse;
      logic [3:0] lane_pulse;
      core_pulse = random_range(0, 2) == 0;
      lane_pulse = 4'(random_range(0, 15));
      if (!core_pulse && lane_pulse == 0) begin
        lane_pulse = 4'(1 << random_range(0, 3));
      end
      core_cycles(random_range(0, 40));
      short_reset(core_pulse, lane_pulse);
      wait_aligned($sformatf("short reset %0d", trial));
      if (fault_overflow != 0 || fault_misalign || (fault_underrun & ~lane_pulse) != 0) begin
        fail($sformatf("short reset %0d: faults %b %b %b", trial, fault_overflow, fault_underrun, fault_misalign));
      end
      clear_faults();
    end

    // Long drift while aligned
    core_cycles(4000);
    expect_faults('0, '0, 1'b0, "long drift");

    // Lane 2 slips one word
    wait_lane0_word(100);
    slip[2] = 1;
    data_check = 1'b0;
    wait_aligned("slip");
    expect_faults('0, '0, 1'b1, "slip");
    clear_faults();

    // Core clock held while the lanes run on
    wait_lane0_word(40);
    core_hold = 1'b1;
    repeat (40) @(posedge lane_clk[0]);
    core_hold = 1'b0;
    data_check = 1'b0;
    wait_aligned("core held");
    expect_faults(4'hF, '0, 1'b0, "core held");
    clear_faults();
    core_cycles(600);
    expect_faults('0, '0, 1'b0, "end");

    if (align_count != 16'(counted)) begin
      fail($sformatf("align_count %0d, expected %0d", align_count, counted));
    end

    $display("FIGURE ingress_latency_max_cycles %0d", latency_high);
    $display("FIGURE ingress_latency_min_cycles %0d", latency_low);
    $display("alignments %0d, vectors %0d", alignments, vectors);
    if (latency_high > LATENCY_LIMIT || latency_high - latency_low > 1) begin
      fail($sformatf("latency %0d to %0d breaks the limit of %0d or the spread of 1", latency_low,
                     latency_high, LATENCY_LIMIT));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd4_000_000_000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

