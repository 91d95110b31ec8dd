diff --git a/design.json b/design.json
index 0a09488..e0b323d 100644
--- a/design.json
+++ b/design.json
@@ -127,7 +127,8 @@
       "+test=inject",
       "+test=resets",
       "+test=errors",
-      "+test=bandtaps"
+      "+test=bandtaps",
+      "+test=cancel +seed=6"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/aisrx_tb.sv b/tb/aisrx_tb.sv
index 11a1bc4..33b1d4a 100644
--- a/tb/aisrx_tb.sv
+++ b/tb/aisrx_tb.sv
@@ -55,6 +55,7 @@ module aisrx_tb;
   localparam logic [31:0] CMD_FAULT_CLEAR = 32'h2;
   localparam logic [31:0] CMD_COUNTER_CLEAR = 32'h4;
   localparam logic [31:0] CMD_FRAME_CLEAR = 32'h8;
+  localparam logic [31:0] CMD_CAPTURE_CANCEL = 32'h10;
   localparam int STATUS_ALIGNED = 0;
   localparam int STATUS_CAPTURE_ACTIVE = 1;
   localparam int STATUS_CAPTURE_READY = 2;
@@ -738,6 +739,9 @@ module aisrx_tb;
   longint apb_response_edge = 0;
   int apb_access_cycles = 0;
 
+  // First core edge after the APB edge at which the slave takes the access
+  longint apb_access_edge = 0;
+
   task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit slverr, output bit completed);
     int waited;
@@ -762,6 +766,9 @@ module aisrx_tb;
       waited = 0;
       forever begin
         @(posedge apb_clk);
+        if (waited == 0) begin
+          apb_access_edge = core_edge_after(now_ps());
+        end
         if (apb_abort) begin
           break;
         end
@@ -939,6 +946,45 @@ module aisrx_tb;
     end
   end
 
+  // Capture packets: once the header is offered, tvalid stays high up to the transfer of the last
+  // word. The first edge that samples tvalid high and a quiet window for cancelled captures are
+  // kept for the cancel run.
+  bit packet_first = 1'b1;
+  bit capture_open = 1'b0;
+  longint offered_edge = -1;
+  bit stream_quiet = 1'b0;
+
+  always @(posedge core_clk) begin
+    if (core_in_reset) begin
+      packet_first = 1'b1;
+      capture_open = 1'b0;
+    end else begin
+      if (capture_open && m_axis_tvalid !== 1'b1) begin
+        fail("tvalid fell inside a capture packet");
+        packet_first = 1'b1;
+        capture_open = 1'b0;
+      end
+      if (m_axis_tvalid === 1'b1) begin
+        if (packet_first && m_axis_tdata[31:28] === 4'h2) begin
+          capture_open = 1'b1;
+        end
+        if (offered_edge < 0) begin
+          offered_edge = core_edge_after(now_ps() - 1);
+        end
+        if (stream_quiet) begin
+          fail($sformatf("stream word 0x%08h offered after a cancel took effect", m_axis_tdata));
+          stream_quiet = 1'b0;
+        end
+        if (m_axis_tready === 1'b1) begin
+          packet_first = m_axis_tlast === 1'b1;
+          if (m_axis_tlast === 1'b1) begin
+            capture_open = 1'b0;
+          end
+        end
+      end
+    end
+  end
+
   task automatic stream_flush();
     stream_words.delete();
     packet_lengths.delete();
@@ -2790,6 +2836,621 @@ module aisrx_tb;
     held_check("error run", -1, '0, 1'b0);
   endtask
 
+  // Cancel run
+
+  // Edges from apb_access_edge to the edge at which a read samples its register and to the edge
+  // that ends a write's pulse cycle, both measured from the ports
+  int read_sample_offset = 0;
+  int write_pulse_offset = 0;
+
+  // A tap 0 capture whose start pulse ends at edge p takes as its first item the first vector of
+  // its phase from p - first_vector_edge + capture_first_offset on. The edge that first samples
+  // the header's tvalid high comes capture_offer_offset edges after the last item's deskew edge.
+  int capture_first_offset = 0;
+  int capture_offer_offset = 0;
+  longint start_pulse_edge = 0;
+
+  // Sweep outcomes by pulse edge less offer edge, with tready high (0) and low (1)
+  localparam int SWEEP_LOW = -40;
+  localparam int SWEEP_HIGH = 8;
+  localparam int SWEEP_SIZE = SWEEP_HIGH - SWEEP_LOW + 1;
+  int sweep_taken [2][SWEEP_SIZE];
+  int sweep_kept [2][SWEEP_SIZE];
+  int sweep_early [2];
+  int sweep_trials = 0;
+
+  initial begin
+    for (int mode = 0; mode < 2; mode++) begin
+      sweep_early[mode] = 0;
+      for (int index = 0; index < SWEEP_SIZE; index++) begin
+        sweep_taken[mode][index] = 0;
+        sweep_kept[mode][index] = 0;
+      end
+    end
+  end
+
+  // Accesses start at least five APB cycles after the previous one, so none gets the extra wait
+  // states of a handshake still returning to zero
+  task automatic measure_access_offsets();
+    logic [31:0] rdata;
+    longint value;
+    longint write_edge;
+    int offset;
+    for (int round = 0; round < 8; round++) begin
+      apb_cycles(5 + 3 * round);
+      read_cycle(value);
+      offset = int'(value + core_release_edge + 2 - apb_access_edge);
+      if (round == 0) begin
+        read_sample_offset = offset;
+      end else if (offset != read_sample_offset) begin
+        fail($sformatf("CYCLE read sampled %0d edges after its access edge, the first read %0d", offset,
+                       read_sample_offset));
+      end
+    end
+
+    // SLOT_PHASE reads 0 in the cycle after the SLOT pulse edge
+    for (int round = 0; round < 8; round++) begin
+      apb_cycles(5 + 3 * round);
+      apb_write(REG_SLOT, 32'(100 + round));
+      write_edge = apb_access_edge;
+      apb_cycles(5);
+      apb_read(REG_SLOT_PHASE, rdata);
+      offset = int'(apb_access_edge + read_sample_offset - longint'(rdata) - 1 - write_edge);
+      if (round == 0) begin
+        write_pulse_offset = offset;
+      end else if (offset != write_pulse_offset) begin
+        fail($sformatf("SLOT write pulsed %0d edges after its access edge, the first write %0d", offset,
+                       write_pulse_offset));
+      end
+    end
+    $display("access offsets: a read samples %0d edges and a write pulse ends %0d edges after the access edge",
+             read_sample_offset, write_pulse_offset);
+  endtask
+
+  // The start's phase against the core clock varies with the random wait, so that a sweep can
+  // reach every pulse position
+  function automatic string response_name(bit slverr);
+    if (slverr) begin
+      return "PSLVERR";
+    end
+    return "OKAY";
+  endfunction
+
+  task automatic cancel_start(int phase);
+    apb_write(REG_CAPTURE, 32'(phase << 4));
+    apb_cycles(5 + random_range(0, 9));
+    stream_flush();
+    offered_edge = -1;
+    stream_quiet = 1'b0;
+    apb_write(REG_COMMAND, CMD_CAPTURE_START);
+    start_pulse_edge = apb_access_edge + write_pulse_offset;
+  endtask
+
+  function automatic longint predicted_item(longint pulse_edge, int phase);
+    longint item;
+    item = pulse_edge - first_vector_edge + capture_first_offset;
+    if (item % 2 != phase % 2) begin
+      item++;
+    end
+    return item;
+  endfunction
+
+  function automatic longint predicted_offer(longint item);
+    return first_vector_edge + item + CAPTURE_WORDS - 2 + capture_offer_offset;
+  endfunction
+
+  task automatic expect_capture_status(bit active, bit offered, string what);
+    logic [31:0] rdata;
+    apb_read(REG_STATUS, rdata);
+    if (rdata[STATUS_CAPTURE_ACTIVE] !== active || rdata[STATUS_CAPTURE_READY] !== !active
+        || (!active || offered) && rdata[STATUS_STREAM_IDLE] !== !active) begin
+      fail($sformatf("%s: STATUS 0x%02h, expected CAPTURE_ACTIVE %0d", what, rdata[3:0], active));
+    end
+  endtask
+
+  // A whole tap 0 packet whose first item and offer edge are known, or only bounded below
+  task automatic expect_capture_packet(int phase, longint item, bit exact, string what);
+    logic [31:0] words [$];
+    bit received;
+    wait_packet(3000, words, received);
+    if (!received || words.size() != CAPTURE_WORDS + 2) begin
+      fail($sformatf("%s: no whole capture packet (%0d words)", what, words.size()));
+      return;
+    end
+    if (words[0] !== 32'h20000000) begin
+      fail($sformatf("%s: header 0x%08h", what, words[0]));
+    end
+    if (exact && longint'(words[1]) != item) begin
+      fail($sformatf("%s: first item %0d, expected %0d", what, words[1], item));
+    end
+    if (exact && offered_edge != predicted_offer(item)) begin
+      fail($sformatf("%s: header offered at edge %0d, expected %0d", what, offered_edge, predicted_offer(item)));
+    end
+    if (!exact && longint'(words[1]) < item) begin
+      fail($sformatf("%s: first item %0d, expected %0d or later", what, words[1], item));
+    end
+    check_ingress_capture(phase, words, aligned_word, what);
+  endtask
+
+  // Plain captures until the first item has been seen at both of its offsets from the start pulse
+  task automatic calibrate_capture();
+    logic [31:0] words [$];
+    bit received;
+    int phase;
+    longint offset;
+    longint lowest;
+    longint highest;
+    lowest = 1000000;
+    highest = -1000000;
+    for (int round = 0; round < 8 && highest - lowest < 1; round++) begin
+      phase = random_range(0, 1);
+      ready_percent = 100;
+      cancel_start(phase);
+      wait_packet(3000, words, received);
+      if (!received || words.size() != CAPTURE_WORDS + 2) begin
+        fail("calibration capture not whole");
+        break;
+      end
+      check_ingress_capture(phase, words, aligned_word, "calibration capture");
+      offset = first_vector_edge + longint'(words[1]) - start_pulse_edge;
+      lowest = offset < lowest ? offset : lowest;
+      highest = offset > highest ? offset : highest;
+      offset = offered_edge - (first_vector_edge + longint'(words[1]) + CAPTURE_WORDS - 2);
+      if (round == 0) begin
+        capture_offer_offset = int'(offset);
+      end else if (offset != longint'(capture_offer_offset)) begin
+        fail($sformatf("capture offered %0d edges after its last item, earlier %0d", offset, capture_offer_offset));
+      end
+    end
+    if (highest - lowest != 1) begin
+      fail($sformatf("first item at %0d to %0d edges from the start pulse, expected two neighbours", lowest, highest));
+    end
+    capture_first_offset = int'(lowest);
+    $display("tap 0 capture: first item %0d edges after the start pulse, header offered %0d edges after the last item",
+             capture_first_offset, capture_offer_offset);
+  endtask
+
+  // One cancel aimed at pulse edge offer + target. The first access after it is a STATUS read (0),
+  // CAPTURE_START (1), a CAPTURE write (2) or setting RX_EN (3).
+  task automatic cancel_trial(int target, int first_access, bit ready_low);
+    logic [31:0] rdata;
+    bit slverr;
+    bit completed;
+    bit taken;
+    bit restarted;
+    int phase;
+    int position;
+    int count_before;
+    longint item;
+    longint offer;
+    longint access_edge;
+    longint apb_edge;
+    longint pulse;
+    string what;
+    string mode;
+
+    mode = "";
+    if (ready_low) begin
+      mode = " with tready low";
+    end
+    phase = random_range(0, 1);
+    ready_percent = ready_low ? 0 : 100;
+    cancel_start(phase);
+    item = predicted_item(start_pulse_edge, phase);
+    offer = predicted_offer(item);
+
+    // The slave must take the cancel at an APB edge inside the core cycle before access_edge
+    access_edge = offer + target - write_pulse_offset;
+    apb_edge = apb_start_ps + (core_edge_time(access_edge - 1) - apb_start_ps + 19999) / 20000 * 20000;
+    if (apb_edge - 50000 < now_ps()) begin
+      fail($sformatf("cancel target %0d lies before the start write ended", target));
+      return;
+    end
+    #(ps_to_ns(apb_edge - 50000 - now_ps()));
+    count_before = stream_word_count;
+    apb_transfer(1'b1, REG_COMMAND, CMD_CAPTURE_CANCEL, rdata, slverr, completed);
+    pulse = apb_access_edge + write_pulse_offset;
+    while (core_edges <= pulse) begin
+      @(posedge core_clk);
+    end
+
+    // Taken exactly when tvalid was low in the pulse cycle
+    taken = offered_edge < 0 || offered_edge > pulse;
+    position = int'(pulse - (taken ? offer : offered_edge));
+    what = $sformatf("cancel at offer %0d%s", position, mode);
+    if (slverr) begin
+      fail({what, ": CAPTURE_CANCEL completed with PSLVERR"});
+    end
+    if (offered_edge > pulse) begin
+      fail($sformatf("%s: tvalid low at pulse edge %0d, but the header was offered at edge %0d", what, pulse,
+                     offered_edge));
+    end
+    if (taken && pulse >= offer) begin
+      fail($sformatf("%s: the header was due at edge %0d, before the pulse edge %0d, and never came", what, offer,
+                     pulse));
+    end
+    if (!taken && offered_edge != offer) begin
+      fail($sformatf("%s: header offered at edge %0d, expected %0d", what, offered_edge, offer));
+    end
+    stream_quiet = taken;
+
+    // First access
+    restarted = 1'b0;
+    case (first_access)
+      0: expect_capture_status(!taken, 1'b1, {what, ", STATUS next"});
+      1: begin
+        if (taken) begin
+          offered_edge = -1;
+          stream_quiet = 1'b0;
+          ready_percent = 100;
+        end
+        apb_transfer(1'b1, REG_COMMAND, CMD_CAPTURE_START, rdata, slverr, completed);
+        if (slverr == taken) begin
+          fail($sformatf("%s: CAPTURE_START next completed with %s", what, response_name(slverr)));
+        end
+        restarted = !slverr;
+        if (restarted) begin
+          item = predicted_item(apb_access_edge + write_pulse_offset, phase);
+        end
+      end
+      2: begin
+        apb_transfer(1'b1, REG_CAPTURE, 32'(phase << 4), rdata, slverr, completed);
+        if (slverr == taken) begin
+          fail($sformatf("%s: CAPTURE write next completed with %s", what, response_name(slverr)));
+        end
+      end
+      default: begin
+        apb_transfer(1'b1, REG_CTRL, 32'(1 << CTRL_RX_EN), rdata, slverr, completed);
+        if (slverr == taken) begin
+          fail($sformatf("%s: RX_EN write next completed with %s", what, response_name(slverr)));
+        end
+        if (!slverr) begin
+          apb_write(REG_CTRL, 32'h0);
+        end
+        apb_expect(REG_CTRL, 32'h0, 32'hF, {what, ": CTRL"});
+      end
+    endcase
+
+    // The packet waits for tready and refuses every capture change meanwhile
+    if (!taken && ready_low) begin
+      core_cycles(40);
+      expect_capture_status(1'b1, 1'b1, {what, ", packet waiting"});
+      apb_write_error(REG_COMMAND, CMD_CAPTURE_START, "capture start while the packet waits");
+      apb_write_error(REG_CAPTURE, 32'h0, "CAPTURE while the packet waits");
+      apb_write_error(REG_CTRL, 32'(1 << CTRL_RX_EN), "RX_EN while the packet waits");
+      if (m_axis_tvalid !== 1'b1 || stream_word_count != count_before) begin
+        fail({what, ": the packet moved with tready low"});
+      end
+      ready_percent = 100;
+    end
+
+    if (!taken || restarted) begin
+      expect_capture_packet(phase, item, !restarted, what);
+      expect_capture_status(1'b0, 1'b0, {what, ", after the packet"});
+    end else begin
+      while (core_edges <= offer + 40) begin
+        @(posedge core_clk);
+      end
+      if (stream_word_count != count_before) begin
+        fail({what, ": words after the cancel"});
+      end
+      expect_capture_status(1'b0, 1'b0, {what, ", after the cancel"});
+    end
+
+    if (position < SWEEP_LOW) begin
+      if (taken) begin
+        sweep_early[ready_low]++;
+      end
+    end else if (position <= SWEEP_HIGH) begin
+      if (taken) begin
+        sweep_taken[ready_low][position - SWEEP_LOW]++;
+      end else begin
+        sweep_kept[ready_low][position - SWEEP_LOW]++;
+      end
+    end
+    sweep_trials++;
+  endtask
+
+  // Every position from low to high is reached, each retried up to six times, and one mid-capture
+  task automatic cancel_sweep(bit ready_low, int early, int low, int high);
+    int hits;
+    string mode;
+    mode = "high";
+    if (ready_low) begin
+      mode = "low";
+    end
+    cancel_trial(early, sweep_trials % 4, ready_low);
+    for (int target = low; target <= high; target++) begin
+      cancel_trial(target, sweep_trials % 4, ready_low);
+    end
+    for (int target = low; target <= high; target++) begin
+      for (int retry = 0; retry < 6; retry++) begin
+        hits = sweep_taken[ready_low][target - SWEEP_LOW] + sweep_kept[ready_low][target - SWEEP_LOW];
+        if (hits == 0) begin
+          cancel_trial(target, sweep_trials % 4, ready_low);
+        end
+      end
+    end
+    for (int position = SWEEP_LOW; position <= SWEEP_HIGH; position++) begin
+      hits = sweep_taken[ready_low][position - SWEEP_LOW] + sweep_kept[ready_low][position - SWEEP_LOW];
+      if (hits != 0) begin
+        $display("cancel sweep, tready %s: pulse at offer %0d, %0d taken, %0d without effect",
+                 mode, position, sweep_taken[ready_low][position - SWEEP_LOW],
+                 sweep_kept[ready_low][position - SWEEP_LOW]);
+      end else if (position >= low && position <= high) begin
+        fail($sformatf("the sweep with tready %s never placed a pulse at offer %0d", mode, position));
+      end
+    end
+    $display("cancel sweep, tready %s: %0d mid-capture cancels taken", mode, sweep_early[ready_low]);
+    if (sweep_early[ready_low] == 0) begin
+      fail("no mid-capture cancel took effect");
+    end
+  endtask
+
+  task automatic test_cancel();
+    int skew [4];
+    logic [31:0] rdata;
+    logic [31:0] words [$];
+    bit received;
+    bit slverr;
+    bit completed;
+    bit cancel_done;
+    bit performed;
+    int phase;
+    int kind [2];
+    int slot_context [2];
+    int packet_words [2];
+    int packet_position [2];
+    longint phase_low [2];
+    longint phase_high [2];
+    longint item;
+    longint offer;
+    longint asserted_ps;
+    int count_before;
+    int performed_count;
+    string what;
+
+    set_watchdog(3000);
+    use_counting_pattern();
+    random_skew(skew);
+    bring_up_quiet(skew);
+    lanes_drift(1, 1500);
+    lanes_held = 1'b1;
+
+    // No capture active
+    apb_write(REG_COMMAND, CMD_CAPTURE_CANCEL);
+    expect_capture_status(1'b0, 1'b0, "cancel after reset");
+
+    // Cancel with a message stalled on the stream and another queued, both sent intact
+    foreach (stream_case[index]) begin
+      stream_case[index] = '0;
+    end
+    $readmemh("tests/cases/inject.hex", stream_case);
+    stream_case_position = 1;
+    apb_write(REG_CTRL, 32'(1 << CTRL_RX_EN));
+    apb_write(REG_SLOT, 32'd321);
+    ready_percent = 100;
+    stream_flush();
+    ready_stop_after = 1;
+    for (int frame = 0; frame < 2; frame++) begin
+      inject_frame(kind[frame], slot_context[frame], packet_words[frame], packet_position[frame], phase_low[frame],
+                   phase_high[frame]);
+      if (kind[frame] != KIND_NORMAL) begin
+        fail("the first injected frames are not plain messages");
+      end
+      if (frame == 0) begin
+        wait_stream_stopped(5000, "message stalled after its header");
+      end
+    end
+    core_cycles(100);
+    apb_expect(REG_MSG_COUNT, 32'd2, 32'hFFFF, "MSG_COUNT before the cancel");
+    apb_write(REG_COMMAND, CMD_CAPTURE_CANCEL);
+    apb_read(REG_STATUS, rdata);
+    if (rdata[STATUS_CAPTURE_ACTIVE] || rdata[STATUS_STREAM_IDLE]) begin
+      fail($sformatf("STATUS 0x%02h after a cancel with a message stalled", rdata[3:0]));
+    end
+    core_cycles(50);
+    stream_resume();
+    for (int frame = 0; frame < 2; frame++) begin
+      check_message(packet_words[frame], packet_position[frame], 321, phase_low[frame], phase_high[frame],
+                    $sformatf("message %0d across a cancel", frame));
+    end
+    apb_write(REG_CTRL, 32'h0);
+
+    // Tap 0 with the ingress not aligned, then RX_EN as the first access after the cancel
+    apb_write(REG_CAPTURE, 32'h0);
+    stream_flush();
+    apb_write(REG_COMMAND, CMD_CAPTURE_START);
+    core_cycles(300);
+    apb_read(REG_STATUS, rdata);
+    if (rdata[STATUS_ALIGNED] || !rdata[STATUS_CAPTURE_ACTIVE] || rdata[STATUS_CAPTURE_READY]) begin
+      fail($sformatf("STATUS 0x%02h with a capture waiting for the ingress", rdata[3:0]));
+    end
+    apb_write(REG_COMMAND, CMD_CAPTURE_CANCEL);
+    stream_quiet = 1'b1;
+    apb_write(REG_CTRL, 32'(1 << CTRL_RX_EN));
+    apb_write(REG_CTRL, 32'h0);
+    expect_capture_status(1'b0, 1'b0, "tap 0 cancelled before alignment");
+
+    // A capture left running would fill and send its packet once the lanes align
+    lanes_held = 1'b0;
+    lanes_random_phase();
+    start_lanes(skew);
+    core_cycles(700);
+    measure_access_offsets();
+
+    // Tap 6 with PFB_EN at 0, and each of the three accesses first after the cancel
+    for (int first_access = 0; first_access < 3; first_access++) begin
+      what = $sformatf("tap 6 without the filter bank, round %0d", first_access);
+      apb_write(REG_CAPTURE, 32'h6);
+      stream_flush();
+      stream_quiet = 1'b0;
+      apb_write(REG_COMMAND, CMD_CAPTURE_START);
+      stream_quiet = 1'b1;
+      core_cycles(200);
+      expect_capture_status(1'b1, 1'b0, what);
+      if (first_access == 0) begin
+        apb_write_error(REG_COMMAND, CMD_CAPTURE_START | CMD_CAPTURE_CANCEL, "start and cancel with a capture active");
+        expect_capture_status(1'b1, 1'b0, {what, ", start and cancel refused"});
+        apb_write_error(REG_CAPTURE, 32'h0, "CAPTURE with a capture active");
+        apb_write_error(REG_CTRL, 32'(1 << CTRL_RX_EN), "RX_EN with a capture active");
+        apb_expect(REG_CTRL, 32'h0, 32'hF, {what, ": CTRL"});
+      end
+      apb_write(REG_COMMAND, CMD_CAPTURE_CANCEL);
+      case (first_access)
+        0: begin
+          apb_write(REG_COMMAND, CMD_CAPTURE_START);
+          expect_capture_status(1'b1, 1'b0, {what, ", restarted"});
+          apb_write(REG_COMMAND, CMD_CAPTURE_CANCEL);
+        end
+        1: begin
+          apb_write(REG_CAPTURE, 32'h0);
+          apb_expect(REG_CAPTURE, 32'h0, 32'h3F, {what, ": CAPTURE"});
+        end
+        default: begin
+          apb_write(REG_CTRL, 32'(1 << CTRL_RX_EN));
+          apb_expect(REG_CTRL, 32'(1 << CTRL_RX_EN), 32'hF, {what, ": CTRL"});
+          apb_write(REG_CTRL, 32'h0);
+        end
+      endcase
+      expect_capture_status(1'b0, 1'b0, {what, ", cancelled"});
+    end
+    core_cycles(600);
+
+    // Plain captures fix the timing of the first item and of the header, then no capture active
+    calibrate_capture();
+    apb_write(REG_COMMAND, CMD_CAPTURE_CANCEL);
+    expect_capture_status(1'b0, 1'b0, "cancel after a whole capture");
+
+    // Start and cancel in one write: taken as a start while ready, refused while a capture runs
+    phase = random_range(0, 1);
+    apb_write(REG_CAPTURE, 32'(phase << 4));
+    apb_cycles(5);
+    stream_flush();
+    offered_edge = -1;
+    stream_quiet = 1'b0;
+    apb_transfer(1'b1, REG_COMMAND, CMD_CAPTURE_START | CMD_CAPTURE_CANCEL, rdata, slverr, completed);
+    if (slverr) begin
+      fail("start and cancel with CAPTURE_READY at 1 completed with PSLVERR");
+    end
+    item = predicted_item(apb_access_edge + write_pulse_offset, phase);
+    expect_capture_packet(phase, item, 1'b1, "start and cancel in one write");
+
+    phase = random_range(0, 1);
+    cancel_start(phase);
+    item = predicted_item(start_pulse_edge, phase);
+    core_cycles(150);
+    apb_write_error(REG_COMMAND, CMD_CAPTURE_START | CMD_CAPTURE_CANCEL, "start and cancel with a capture active");
+    expect_capture_status(1'b1, 1'b0, "start and cancel refused mid-capture");
+    expect_capture_packet(phase, item, 1'b1, "capture after a refused start and cancel");
+
+    // Sweeps of the pulse across the end of the capture and the header's offer
+    cancel_sweep(1'b0, -300, -capture_offer_offset - 4, 3);
+    cancel_sweep(1'b1, -200, -4, 3);
+    ready_percent = 100;
+
+    // APB reset at its minimum length around the cancel, and an access in the first cycle after it
+    performed_count = 0;
+    for (int round = 0; round < 6; round++) begin
+      int cycle;
+      cycle = round < 4 ? round : 2 * round - 2;
+      what = $sformatf("APB reset %0d cycles into a cancel", cycle);
+      phase = random_range(0, 1);
+      cancel_start(phase);
+      item = predicted_item(start_pulse_edge, phase);
+      offer = predicted_offer(item);
+      count_before = stream_word_count;
+      core_cycles(random_range(60, 200));
+      fork
+        apb_transfer(1'b1, REG_COMMAND, CMD_CAPTURE_CANCEL, rdata, slverr, completed);
+        begin
+          apb_cycles(cycle);
+          #(ps_to_ns(longint'(random_range(100, 19900))));
+          apb_abort = 1'b1;
+          set_apb_reset(1'b0);
+          apb_in_reset = 1'b1;
+          #(ps_to_ns(APB_RESET_PS));
+          set_apb_reset(1'b1);
+          apb_abort = 1'b0;
+          apb_in_reset = 1'b0;
+        end
+      join
+      if (round % 2 == 0) begin
+        apb_transfer(1'b0, REG_STATUS, '0, rdata, slverr, completed);
+        if (!completed || slverr) begin
+          fail({what, ": STATUS read right after the reset not served"});
+        end
+        performed = !rdata[STATUS_CAPTURE_ACTIVE];
+        stream_quiet = performed;
+      end else begin
+        apb_transfer(1'b1, REG_COMMAND, CMD_CAPTURE_START, rdata, slverr, completed);
+        if (!completed) begin
+          fail({what, ": CAPTURE_START right after the reset not served"});
+        end
+        performed = !slverr;
+      end
+      performed_count += performed;
+      if (!performed) begin
+        expect_capture_packet(phase, item, 1'b1, {what, ", not performed"});
+      end else if (round % 2 == 1) begin
+        expect_capture_packet(phase, item + 1, 1'b0, {what, ", performed and restarted"});
+      end else begin
+        while (core_edges <= offer + 40) begin
+          @(posedge core_clk);
+        end
+        if (stream_word_count != count_before) begin
+          fail({what, ": words after a performed cancel"});
+        end
+      end
+      expect_capture_status(1'b0, 1'b0, {what, ", after"});
+    end
+    $display("APB reset around a cancel: performed in %0d of 6 rounds", performed_count);
+
+    // Core reset at its minimum length around the cancel. The first access after it is another
+    // cancel, which may be refused or served, and no capture survives.
+    for (int round = 0; round < 5; round++) begin
+      int cycle;
+      cycle = 2 * round;
+      what = $sformatf("core reset %0d cycles into a cancel", cycle);
+      phase = random_range(0, 1);
+      cancel_start(phase);
+      core_cycles(random_range(80, 250));
+      stream_quiet = 1'b1;
+      cancel_done = 1'b0;
+      fork
+        begin
+          apb_transfer(1'b1, REG_COMMAND, CMD_CAPTURE_CANCEL, rdata, slverr, completed);
+          cancel_done = 1'b1;
+        end
+        begin
+          apb_cycles(cycle);
+          core_reset_assert();
+          asserted_ps = now_ps();
+          #(ps_to_ns(CORE_RESET_PS));
+          wait (cancel_done);
+          core_reset_release();
+          if (now_ps() - asserted_ps > CORE_RESET_PS + 2 * period_ps) begin
+            $display("%s: reset held %0d ps until the cancel completed", what, now_ps() - asserted_ps);
+          end
+        end
+      join
+      apb_transfer(1'b1, REG_COMMAND, CMD_CAPTURE_CANCEL, rdata, slverr, completed);
+      wait (!core_in_reset);
+      expect_capture_status(1'b0, 1'b0, what);
+      apb_expect(REG_CAPTURE, 32'h0, 32'h3F, {what, ": CAPTURE"});
+      ingress_after_core_reset(what);
+      core_cycles(300);
+      stream_quiet = 1'b0;
+      phase = random_range(0, 1);
+      stream_flush();
+      capture(0, phase, words, received);
+      if (received) begin
+        check_ingress_capture(phase, words, aligned_word, {what, ", next capture"});
+      end
+    end
+    expect_ingress_clean("cancel run", 1);
+  endtask
+
   // Main
 
   initial begin
@@ -2827,6 +3488,7 @@ module aisrx_tb;
       "latency": test_latency();
       "errors": test_errors();
       "bandtaps": test_bandtaps();
+      "cancel": test_cancel();
       default: fail({"unknown run ", test_name});
     endcase
     if (latency_count > 0) begin
