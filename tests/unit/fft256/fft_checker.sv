// Channel output checks shared by the FFT testbenches
`timescale 1ns/1ps
module fft_checker (
  input logic        clk,
  input logic        out_valid,
  input logic [3:0]  out_ctx,
  input logic [15:0] out_i,
  input logic [15:0] out_q,
  input logic        vec_valid,
  input logic [7:0]  vec_index,
  input logic [15:0] vec_i,
  input logic [15:0] vec_q,
  input logic        frame_strobe
);

  int           frame_count = 0;
  int           shift_value = 0;
  logic [143:0] chan_sel_value = '0;
  int           read_all_list [64];
  int           errors = 0;

  // Frames from which a context must hold its value to within two codes (tone runs)
  int           steady_from = -1;

  int           context_frame [$];
  int           context_number [$];
  int           context_i [$];
  int           context_q [$];
  int           vector_frame [$];
  int           vector_index [$];
  int           vector_i [$];
  int           vector_q [$];
  int           contexts_checked = 0;
  int           vector_checked = 0;
  int           steady_checked = 0;
  int           strobes = 0;
  longint       cycle = 0;
  longint       last_strobe = -1;
  int           intervals_checked = 0;
  int           previous_i [16];
  int           previous_q [16];
  int           previous_frame [16];

  task automatic fail(input string text);
    if (errors < 10) begin
      $display("FAIL %s", text);
    end
    errors++;
  endtask

  task automatic open(input string dir);
    int handle;
    int frame;
    int number;
    int value_i;
    int value_q;
    handle = $fopen({dir, "/settings.txt"}, "r");
    if (handle == 0 || $fscanf(handle, "%h %h %h", frame_count, shift_value, chan_sel_value) != 3) begin
      $display("FAIL fft: no settings in %s", dir);
      $finish;
    end
    for (int f = 0; f < frame_count; f++) begin
      void'($fscanf(handle, "%d", read_all_list[f]));
    end
    $fclose(handle);
    handle = $fopen({dir, "/contexts.txt"}, "r");
    while ($fscanf(handle, "%h %h %h %h", frame, number, value_i, value_q) == 4) begin
      context_frame.push_back(frame);
      context_number.push_back(number);
      context_i.push_back(value_i);
      context_q.push_back(value_q);
    end
    $fclose(handle);
    handle = $fopen({dir, "/vector.txt"}, "r");
    while ($fscanf(handle, "%h %h %h %h", frame, number, value_i, value_q) == 4) begin
      vector_frame.push_back(frame);
      vector_index.push_back(number);
      vector_i.push_back(value_i);
      vector_q.push_back(value_q);
    end
    $fclose(handle);
    for (int c = 0; c < 16; c++) begin
      previous_frame[c] = -1;
    end
  endtask

  function automatic int signed16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (frame_strobe) begin
      if (last_strobe >= 0) begin
        if (cycle - last_strobe != 2048) begin
          fail($sformatf("fft: channel vector interval %0d cycles, expected 2048", cycle - last_strobe));
        end
        intervals_checked++;
      end
      last_strobe = cycle;
      strobes++;
    end
    if (out_valid) begin
      if (context_frame.size() == 0) begin
        fail("fft: unexpected context output");
      end else begin
        if (context_frame[0] != strobes - 1 || context_number[0] != int'(out_ctx)
            || context_i[0] != int'(out_i) || context_q[0] != int'(out_q)) begin
          fail($sformatf("fft: frame %0d context %0d got %04x %04x, expected frame %0d context %0d %04x %04x",
                         strobes - 1, out_ctx, out_i, out_q, context_frame[0], context_number[0],
                         context_i[0], context_q[0]));
        end
        void'(context_frame.pop_front());
        void'(context_number.pop_front());
        void'(context_i.pop_front());
        void'(context_q.pop_front());
        contexts_checked++;
      end
      if (steady_from >= 0 && strobes - 1 > steady_from && previous_frame[out_ctx] == strobes - 2) begin
        if (signed16(out_i) - previous_i[out_ctx] > 2 || previous_i[out_ctx] - signed16(out_i) > 2
            || signed16(out_q) - previous_q[out_ctx] > 2 || previous_q[out_ctx] - signed16(out_q) > 2) begin
          fail($sformatf("fft: context %0d moved from %0d %0d to %0d %0d in frame %0d", out_ctx,
                         previous_i[out_ctx], previous_q[out_ctx], signed16(out_i), signed16(out_q),
                         strobes - 1));
        end
        steady_checked++;
      end
      previous_i[out_ctx] = signed16(out_i);
      previous_q[out_ctx] = signed16(out_q);
      previous_frame[out_ctx] = strobes - 1;
    end
    if (vec_valid) begin
      if (vector_frame.size() == 0) begin
        fail("fft: unexpected vector output");
      end else begin
        if (vector_frame[0] != strobes - 1 || vector_index[0] != int'(vec_index)
            || vector_i[0] != int'(vec_i) || vector_q[0] != int'(vec_q)) begin
          fail($sformatf("fft: frame %0d channel %0d got %04x %04x, expected frame %0d channel %0d %04x %04x",
                         strobes - 1, vec_index, vec_i, vec_q, vector_frame[0], vector_index[0],
                         vector_i[0], vector_q[0]));
        end
        void'(vector_frame.pop_front());
        void'(vector_index.pop_front());
        void'(vector_i.pop_front());
        void'(vector_q.pop_front());
        vector_checked++;
      end
    end
  end

  task automatic finish(input string name);
    if (context_frame.size() != 0 || vector_frame.size() != 0) begin
      fail($sformatf("fft: %0d context and %0d vector outputs missing", context_frame.size(),
                     vector_frame.size()));
    end
    if (strobes != frame_count) begin
      fail($sformatf("fft: %0d channel vectors, expected %0d", strobes, frame_count));
    end
    $display("%s: %0d frames, %0d context and %0d vector outputs compared, %0d steady checks, %0d intervals of 2048 cycles, %0d errors",
             name, strobes, contexts_checked, vector_checked, steady_checked, intervals_checked, errors);
    if (errors == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s", name);
    end
    $finish;
  endtask

endmodule
