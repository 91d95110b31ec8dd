// Unit testbench: cap_tap and the capture path of msg_buf; packets go to a file for check.py
`timescale 1ns / 1ps

module tb;

  localparam int WATCHDOG = 1000000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_enable = 1'b0;
  logic [3:0]  tap_sel = '0;
  logic [1:0]  phase = '0;
  logic        cap_start = 1'b0;
  logic        tready = 1'b0;

  logic        ing_valid = 1'b0;
  logic [47:0] ing_data = '0;
  logic        cor_valid = 1'b0;
  logic [63:0] cor_data = '0;
  logic        mix_valid = 1'b0;
  logic [63:0] mix_i = '0;
  logic [63:0] mix_q = '0;
  logic        bs_valid = 1'b0;
  logic [15:0] bs_i = '0;
  logic [15:0] bs_q = '0;
  logic        hb1_valid = 1'b0;
  logic [15:0] hb1_i = '0;
  logic [15:0] hb1_q = '0;
  logic        hb2_valid = 1'b0;
  logic [15:0] hb2_i = '0;
  logic [15:0] hb2_q = '0;
  logic        chvec_valid = 1'b0;
  logic [7:0]  chvec_index = '0;
  logic [15:0] chvec_i = '0;
  logic [15:0] chvec_q = '0;
  logic        frame_strobe = 1'b0;
  integer      readouts = 0;

  logic        wr_valid = 1'b0;
  logic [3:0]  wr_ctx = '0;
  logic [4:0]  wr_index = '0;
  logic [31:0] wr_data = '0;
  logic        done_valid = 1'b0;
  logic [3:0]  done_ctx = '0;
  logic [7:0]  done_length = '0;
  logic [11:0] done_slot = '0;
  logic [21:0] done_phase = '0;

  logic        chvec_all;
  logic        cap_valid;
  logic [31:0] cap_word;
  logic [31:0] cap_number;
  logic        cap_active;
  logic        cap_ready;
  logic        stream_idle;
  logic [15:0] slot_busy;
  logic [15:0] msg_count;
  logic [15:0] crc_error_count;
  logic [15:0] drop_count;
  logic [15:0] abort_count;
  logic [31:0] tdata;
  logic        tvalid;
  logic        tlast;

  always #4.8828125 clk = ~clk;

  cap_tap u_cap_tap (
    .clk         (clk),
    .rst_n       (rst_n),
    .tap_sel     (tap_sel),
    .phase       (phase),
    .active      (cap_active),
    .ing_valid   (ing_valid),
    .ing_data    (ing_data),
    .cor_valid   (cor_valid),
    .cor_data    (cor_data),
    .mix_valid   (mix_valid),
    .mix_i       (mix_i),
    .mix_q       (mix_q),
    .bs_valid    (bs_valid),
    .bs_i        (bs_i),
    .bs_q        (bs_q),
    .hb1_valid   (hb1_valid),
    .hb1_i       (hb1_i),
    .hb1_q       (hb1_q),
    .hb2_valid   (hb2_valid),
    .hb2_i       (hb2_i),
    .hb2_q       (hb2_q),
    .chvec_valid (chvec_valid),
    .chvec_index (chvec_index),
    .chvec_i     (chvec_i),
    .chvec_q     (chvec_q),
    .frame_strobe (frame_strobe),
    .chvec_all   (chvec_all),
    .cap_valid   (cap_valid),
    .cap_word    (cap_word),
    .cap_number  (cap_number)
  );

  msg_buf u_msg_buf (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .rx_enable       (rx_enable),
    .counter_clear   (1'b0),
    .start_valid     (1'b0),
    .start_ctx       (4'd0),
    .wr_valid        (wr_valid),
    .wr_ctx          (wr_ctx),
    .wr_index        (wr_index),
    .wr_data         (wr_data),
    .done_valid      (done_valid),
    .done_ctx        (done_ctx),
    .done_length     (done_length),
    .done_slot       (done_slot),
    .done_phase      (done_phase),
    .crc_error_pulse (1'b0),
    .abort_pulse     (1'b0),
    .slot_busy       (slot_busy),
    .cap_tap_sel     (tap_sel),
    .cap_start       (cap_start),
    .cap_valid       (cap_valid),
    .cap_word        (cap_word),
    .cap_number      (cap_number),
    .cap_active      (cap_active),
    .cap_ready       (cap_ready),
    .stream_idle     (stream_idle),
    .msg_count       (msg_count),
    .crc_error_count (crc_error_count),
    .drop_count      (drop_count),
    .abort_count     (abort_count),
    .tdata           (tdata),
    .tvalid          (tvalid),
    .tlast           (tlast),
    .tready          (tready)
  );

  // Tap sources, numbered from reset as the model numbers them
  integer      count [7];
  integer      cycle = 0;
  logic [31:0] lfsr = 32'h1;
  integer      start_count = 0;
  logic        recorded = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (cap_active && !recorded) begin
        start_count = (tap_sel == 4'd6) ? readouts : count[tap_sel];
        recorded = 1'b1;
      end
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      cycle++;

      ing_valid = lfsr[2:0] != 3'd0;
      if (ing_valid) begin
        for (int k = 0; k < 4; k++) begin
          ing_data[12*k +: 12] = 12'((4 * count[0] + k) * 37);
        end
        count[0]++;
      end

      cor_valid = 1'b1;
      for (int k = 0; k < 4; k++) begin
        cor_data[16*k +: 16] = 16'((4 * count[1] + k) * 1237);
      end
      count[1]++;

      mix_valid = 1'b1;
      for (int k = 0; k < 4; k++) begin
        mix_i[16*k +: 16] = 16'((4 * count[2] + k) * 311);
        mix_q[16*k +: 16] = ~mix_i[16*k +: 16];
      end
      count[2]++;

      bs_valid = cycle % 16 == 3;
      if (bs_valid) begin
        bs_i = 16'(count[3] * 7);
        bs_q = 16'(count[3] * 13);
        count[3]++;
      end

      hb1_valid = cycle % 32 == 5;
      if (hb1_valid) begin
        hb1_i = 16'(count[4] * 5 + 1);
        hb1_q = 16'(count[4] * 3);
        count[4]++;
      end

      hb2_valid = cycle % 64 == 9;
      if (hb2_valid) begin
        hb2_i = 16'(count[5] * 9);
        hb2_q = 16'(count[5] * 11 + 2);
        count[5]++;
      end

      // Frame strobe shortly before each channel-vector readout
      frame_strobe = cycle % 300 == 280;
      if (frame_strobe) begin
        count[6]++;
      end
      chvec_valid = cycle % 300 < 256 && count[6] > 0;
      if (chvec_valid) begin
        chvec_index = 8'(cycle % 300);
        if (chvec_index == 8'd0) begin
          readouts++;
        end
        chvec_i = 16'((count[6] - 1) * 256 + cycle % 300);
        chvec_q = 16'((cycle % 300) * 3);
      end
    end
  end

  // tready: 0 low, 1 high, 2 random
  integer ready_mode = 2;

  always @(negedge clk) begin
    case (ready_mode)
      0: tready <= 1'b0;
      1: tready <= 1'b1;
      default: tready <= lfsr[5] | lfsr[9];
    endcase
  end

  // Stream dump and AXI stability
  integer      packets_file;
  integer      errors = 0;
  integer      words_in_packet = 0;
  logic [31:0] held_data;
  logic        held_last;
  logic        held = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held && !(tvalid && tdata === held_data && tlast === held_last)) begin
        $display("FAIL stream changed while stalled");
        errors++;
      end
      held <= tvalid && !tready;
      held_data <= tdata;
      held_last <= tlast;
      if (tvalid && tready) begin
        $fwrite(packets_file, "%08h\n", tdata);
        words_in_packet <= tlast ? 0 : words_in_packet + 1;
      end
    end
  end

  task automatic capture(input integer tap, input integer start_phase);
    integer waited;
    waited = 0;
    while (!cap_ready && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (!cap_ready) begin
      $display("FAIL capture not ready");
      errors++;
    end
    @(negedge clk);
    tap_sel = 4'(tap);
    phase = 2'(start_phase);
    recorded = 1'b0;
    cap_start = 1'b1;
    @(negedge clk);
    cap_start = 1'b0;
    @(negedge clk);
    $fwrite(packets_file, "C %0d %0d %0d\n", tap, start_phase, start_count);
    if (tap == 6 && !chvec_all) begin
      $display("FAIL chvec_all low during a channel-vector capture");
      errors++;
    end
  endtask

  task automatic wait_idle();
    integer waited;
    waited = 0;
    repeat (4) @(negedge clk);
    while ((cap_active || !stream_idle) && waited < 60000) begin
      @(negedge clk);
      waited++;
    end
    if (cap_active || !stream_idle) begin
      $display("FAIL stream did not finish: tap %0d active %0d idle %0d", tap_sel, cap_active, stream_idle);
      errors++;
    end
  endtask

  task automatic write_word(input integer ctx, input integer index, input logic [31:0] data);
    @(negedge clk);
    wr_valid = 1'b1;
    wr_ctx = 4'(ctx);
    wr_index = 5'(index);
    wr_data = data;
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  task automatic complete(input integer ctx, input integer length, input integer slot,
                          input integer slot_phase);
    @(negedge clk);
    done_valid = 1'b1;
    done_ctx = 4'(ctx);
    done_length = 8'(length);
    done_slot = 12'(slot);
    done_phase = 22'(slot_phase);
    @(negedge clk);
    done_valid = 1'b0;
  endtask

  string directory;
  logic [31:0] counted;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "build/unit/cap_tap";
    end
    packets_file = $fopen({directory, "/packets.txt"}, "w");
    for (int t = 0; t < 7; t++) begin
      count[t] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (700) @(negedge clk);

    // Every tap, several start phases, random tready
    capture(0, 0);
    wait_idle();
    capture(0, 1);
    wait_idle();
    capture(1, 3);
    wait_idle();
    capture(2, 0);
    wait_idle();
    capture(2, 3);
    wait_idle();
    capture(3, 0);
    wait_idle();
    capture(4, 2);
    wait_idle();
    capture(5, 1);
    wait_idle();
    capture(6, 0);
    wait_idle();

    // A message stalled after word 5 blocks any capture
    rx_enable = 1'b1;
    ready_mode = 1;
    for (int w = 0; w < 6; w++) begin
      write_word(3, w, (w == 5) ? 32'h00000015 : {8'(4 * w + 4), 8'(4 * w + 3), 8'(4 * w + 2),
                                                  8'(4 * w + 1)});
    end
    complete(3, 21, 100, 5000);
    $fwrite(packets_file, "M 8\n");
    forever begin
      @(posedge clk);
      if (tvalid && tready) begin
        counted = counted + 1;
      end
      if (counted == 5) begin
        break;
      end
    end
    ready_mode = 0;
    repeat (3) @(negedge clk);
    if (cap_ready) begin
      $display("FAIL capture ready while a message is being streamed");
      errors++;
    end
    rx_enable = 1'b0;
    @(negedge clk);
    cap_start = 1'b1;
    @(negedge clk);
    cap_start = 1'b0;
    repeat (50) @(negedge clk);
    if (cap_active || cap_ready) begin
      $display("FAIL capture started over a stalled message");
      errors++;
    end
    ready_mode = 2;
    wait_idle();

    // A stalled capture packet ignores message traffic
    capture(3, 0);
    while (words_in_packet < 5) begin
      @(negedge clk);
    end
    ready_mode = 0;
    rx_enable = 1'b1;
    for (int w = 0; w < 32; w++) begin
      write_word(w % 16, w, 32'hDEAD0000 + 32'(w));
    end
    complete(5, 40, 7, 7);
    repeat (100) @(negedge clk);
    if (!cap_active || slot_busy != 16'h0000 || msg_count != 16'd1 || cap_ready) begin
      $display("FAIL message traffic reached the store during a capture");
      errors++;
    end
    rx_enable = 1'b0;
    ready_mode = 2;
    wait_idle();
    if (msg_count != 16'd1 || crc_error_count != 0 || drop_count != 0 || abort_count != 0) begin
      $display("FAIL counters %0d %0d %0d %0d", msg_count, crc_error_count, drop_count, abort_count);
      errors++;
    end

    // A slot that turns busy in the cycle before cap_start blocks the capture, although the
    // registered cap_ready still reads 1 in the cap_start cycle
    for (int w = 0; w < 6; w++) begin
      write_word(3, w, (w == 5) ? 32'h00000015 : {8'(4 * w + 4), 8'(4 * w + 3), 8'(4 * w + 2),
                                                  8'(4 * w + 1)});
    end
    while (!cap_ready) begin
      @(negedge clk);
    end
    $fwrite(packets_file, "M 8\n");
    done_valid = 1'b1;
    done_ctx = 4'd3;
    done_length = 8'd21;
    done_slot = 12'd100;
    done_phase = 22'd5000;
    @(negedge clk);
    done_valid = 1'b0;
    cap_start = 1'b1;
    if (!cap_ready) begin
      $display("FAIL cap_ready fell in the cycle after done_valid");
      errors++;
    end
    @(negedge clk);
    cap_start = 1'b0;
    if (cap_active) begin
      $display("FAIL capture started over a slot that had just turned busy");
      errors++;
    end
    wait_idle();

    $fclose(packets_file);
    $display("cap_tap/msg_buf: testbench checks %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    counted = 0;
    #(WATCHDOG * 10);
    $display("FAIL watchdog");
    $finish;
  end

endmodule
