// Unit testbench: hdlc_rx and msg_buf against the model's packets and counters
`timescale 1ns / 1ps

module tb;

  localparam int BIT_GAP = 3;
  localparam int DRAIN_LIMIT = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_enable = 1'b0;
  logic        counter_clear = 1'b0;
  logic        in_valid = 1'b0;
  logic [3:0]  in_ctx = '0;
  logic        in_bit = 1'b0;
  logic [11:0] slot_number = '0;
  logic [21:0] slot_phase = '0;
  logic        tready = 1'b0;

  logic        start_valid;
  logic [3:0]  start_ctx;
  logic        wr_valid;
  logic [3:0]  wr_ctx;
  logic [4:0]  wr_index;
  logic [31:0] wr_data;
  logic        done_valid;
  logic [3:0]  done_ctx;
  logic [7:0]  done_length;
  logic [11:0] done_slot;
  logic [21:0] done_phase;
  logic        crc_error_pulse;
  logic        abort_pulse;
  logic [15:0] slot_busy;
  logic        cap_active;
  logic        cap_ready;
  logic        stream_idle;
  logic [15:0] msg_count;
  logic [15:0] crc_error_count;
  logic [15:0] drop_count;
  logic [15:0] abort_count;
  logic [31:0] tdata;
  logic        tvalid;
  logic        tlast;

  always #4.8828125 clk = ~clk;

  hdlc_rx u_hdlc_rx (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .rx_enable       (rx_enable),
    .in_valid        (in_valid),
    .in_ctx          (in_ctx),
    .in_bit          (in_bit),
    .slot_number     (slot_number),
    .slot_phase      (slot_phase),
    .slot_busy       (slot_busy),
    .start_valid     (start_valid),
    .start_ctx       (start_ctx),
    .wr_valid        (wr_valid),
    .wr_ctx          (wr_ctx),
    .wr_index        (wr_index),
    .wr_data         (wr_data),
    .done_valid      (done_valid),
    .done_ctx        (done_ctx),
    .done_length     (done_length),
    .done_slot       (done_slot),
    .done_phase      (done_phase),
    .crc_error_pulse (crc_error_pulse),
    .abort_pulse     (abort_pulse)
  );

  msg_buf u_msg_buf (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .rx_enable       (rx_enable),
    .counter_clear   (counter_clear),
    .start_valid     (start_valid),
    .start_ctx       (start_ctx),
    .wr_valid        (wr_valid),
    .wr_ctx          (wr_ctx),
    .wr_index        (wr_index),
    .wr_data         (wr_data),
    .done_valid      (done_valid),
    .done_ctx        (done_ctx),
    .done_length     (done_length),
    .done_slot       (done_slot),
    .done_phase      (done_phase),
    .crc_error_pulse (crc_error_pulse),
    .abort_pulse     (abort_pulse),
    .slot_busy       (slot_busy),
    .cap_tap_sel     (4'd0),
    .cap_start       (1'b0),
    .cap_valid       (1'b0),
    .cap_word        (32'h0),
    .cap_number      (32'h0),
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

  string  directory;
  integer ops;
  integer stream;
  integer fields;
  integer errors = 0;
  integer words = 0;
  integer packets = 0;
  integer gaps = 0;
  integer ready_mode = 0;
  logic   gap_check = 1'b0;
  logic   in_packet = 1'b0;
  logic [31:0] lfsr = 32'h1;

  // tready: held, or from an LFSR
  always @(negedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    case (ready_mode)
      0: tready <= 1'b0;
      1: tready <= 1'b1;
      default: tready <= lfsr[3] | lfsr[7];
    endcase
  end

  // Stream checks: expected words, AXI stability, gaps inside packets
  logic [31:0] held_data;
  logic        held_last;
  logic        held;
  logic [31:0] want_data;
  logic        want_last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held && !(tvalid && tdata === held_data && tlast === held_last)) begin
        $display("FAIL stream changed while stalled");
        errors++;
      end
      held <= tvalid && !tready;
      held_data <= tdata;
      held_last <= tlast;
      if (gap_check && in_packet && tready && !tvalid) begin
        gaps++;
      end
      if (tvalid && tready) begin
        fields = $fscanf(stream, "%h %h\n", want_data, want_last);
        if (fields != 2) begin
          $display("FAIL extra stream word %08h", tdata);
          errors++;
        end else if (tdata !== want_data || tlast !== want_last) begin
          if (errors < 10) begin
            $display("FAIL word %0d: %08h last %0d, expected %08h last %0d", words, tdata, tlast,
                     want_data, want_last);
          end
          errors++;
        end
        words++;
        in_packet <= !tlast;
        if (tlast) begin
          packets++;
        end
      end
    end
  end

  task automatic drive_bit(input logic [3:0] ctx, input logic value, input logic [11:0] slot,
                           input logic [21:0] phase);
    @(negedge clk);
    in_valid = 1'b1;
    in_ctx = ctx;
    in_bit = value;
    slot_number = slot;
    slot_phase = phase;
    @(negedge clk);
    in_valid = 1'b0;
    repeat (BIT_GAP) @(negedge clk);
  endtask

  task automatic drain();
    integer waited;
    waited = 0;
    repeat (4) @(negedge clk);
    while (!stream_idle && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!stream_idle) begin
      $display("FAIL stream did not drain");
      errors++;
    end
  endtask

  string  op;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] d;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "build/unit/hdlc_rx";
    end
    ops = $fopen({directory, "/ops.txt"}, "r");
    stream = $fopen({directory, "/stream.txt"}, "r");
    if (ops == 0 || stream == 0) begin
      $display("FAIL cannot open vectors in %s", directory);
      $finish;
    end
    held = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    forever begin
      fields = $fscanf(ops, "%s", op);
      if (fields != 1 || op == "E") begin
        break;
      end
      case (op)
        "B": begin
          fields = $fscanf(ops, "%h %h %h %h\n", a, b, c, d);
          drive_bit(a[3:0], b[0], c[11:0], d[21:0]);
        end
        "T": begin
          fields = $fscanf(ops, "%d\n", a);
          ready_mode = a;
        end
        "R": begin
          fields = $fscanf(ops, "%d\n", a);
          @(negedge clk);
          rx_enable = a[0];
          repeat (2) @(negedge clk);
        end
        "C": begin
          @(negedge clk);
          counter_clear = 1'b1;
          @(negedge clk);
          counter_clear = 1'b0;
        end
        "G": begin
          gap_check = 1'b1;
          gaps = 0;
        end
        "D": begin
          drain();
          if (gap_check && gaps != 0) begin
            $display("FAIL %0d gaps inside packets with tready high", gaps);
            errors++;
          end
          gap_check = 1'b0;
        end
        "K": begin
          fields = $fscanf(ops, "%h %h %h %h\n", a, b, c, d);
          if (msg_count !== a[15:0] || crc_error_count !== b[15:0] || drop_count !== c[15:0] ||
              abort_count !== d[15:0]) begin
            $display("FAIL counters %0d %0d %0d %0d, expected %0d %0d %0d %0d", msg_count,
                     crc_error_count, drop_count, abort_count, a, b, c, d);
            errors++;
          end
        end
        default: begin
          $display("FAIL unknown operation %s", op);
          errors++;
        end
      endcase
    end
    fields = $fscanf(stream, "%h %h\n", want_data, want_last);
    if (fields == 2) begin
      $display("FAIL stream ended early after %0d words", words);
      errors++;
    end
    $display("hdlc_rx/msg_buf: %0d packets, %0d words compared, %0d errors", packets, words, errors);
    if (errors == 0 && packets > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
