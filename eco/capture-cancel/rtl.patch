diff -ruN a/rtl/aisrx.sv b/rtl/aisrx.sv
--- a/rtl/aisrx.sv
+++ b/rtl/aisrx.sv
@@ -119,6 +119,7 @@
   logic [3:0]   cap_tap_sel;
   logic [1:0]   cap_phase;
   logic         cap_start;
+  logic         cap_cancel;
   logic         cap_active;
   logic         cap_ready;
   logic         stream_idle;
@@ -223,6 +224,7 @@
     .cap_tap_sel        (cap_tap_sel),
     .cap_phase          (cap_phase),
     .cap_start          (cap_start),
+    .cap_cancel         (cap_cancel),
     .cap_active         (cap_active),
     .cap_ready          (cap_ready),
     .stream_idle        (stream_idle),
@@ -559,6 +561,7 @@
     .slot_busy       (slot_busy),
     .cap_tap_sel     (cap_tap_sel),
     .cap_start       (cap_start),
+    .cap_cancel      (cap_cancel),
     .cap_valid       (cap_valid),
     .cap_word        (cap_word),
     .cap_active      (cap_active),
diff -ruN a/rtl/axis_tx.sv b/rtl/axis_tx.sv
--- a/rtl/axis_tx.sv
+++ b/rtl/axis_tx.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                flush,
   input  logic                push,
   input  logic [31:0]         push_data,
   input  logic                push_last,
@@ -51,6 +52,11 @@
         read_ptr <= advance(read_ptr);
       end
       count <= count + 3'(push) - 3'(pop);
+      if (flush) begin
+        read_ptr <= '0;
+        write_ptr <= '0;
+        count <= '0;
+      end
     end
   end
 
@@ -79,13 +85,20 @@
   end
 
   // Registered outputs
+  // A flush comes only while tvalid is low, and the word at the head is then never a last one,
+  // so it needs to hold back tvalid alone.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tvalid <= 1'b0;
       tlast <= 1'b0;
-    end else if (~tvalid | tready) begin
-      tvalid <= count != 3'd0;
-      tlast <= pop & head_last;
+    end else begin
+      if (~tvalid | tready) begin
+        tvalid <= count != 3'd0;
+        tlast <= pop & head_last;
+      end
+      if (flush) begin
+        tvalid <= 1'b0;
+      end
     end
   end
 
diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -57,6 +57,7 @@
   output logic [3:0]   cap_tap_sel,
   output logic [1:0]   cap_phase,
   output logic         cap_start,
+  output logic         cap_cancel,
   input  logic         cap_active,
   input  logic         cap_ready,
   input  logic         stream_idle,
@@ -500,6 +501,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cap_start <= 1'b0;
+      cap_cancel <= 1'b0;
       fault_clear <= 1'b0;
       counter_clear <= 1'b0;
       frame_clear <= 1'b0;
@@ -510,6 +512,7 @@
       pfb_coef_re <= 1'b0;
     end else begin
       cap_start <= write_ok && (access_addr == WORD_COMMAND) && access_wdata[0];
+      cap_cancel <= write_ok && (access_addr == WORD_COMMAND) && access_wdata[4];
       fault_clear <= write_ok && (access_addr == WORD_COMMAND) && access_wdata[1];
       counter_clear <= write_ok && (access_addr == WORD_COMMAND) && access_wdata[2];
       frame_clear <= write_ok && (access_addr == WORD_COMMAND) && access_wdata[3];
diff -ruN a/rtl/msg_buf.sv b/rtl/msg_buf.sv
--- a/rtl/msg_buf.sv
+++ b/rtl/msg_buf.sv
@@ -3,7 +3,8 @@
 // slot's header registers and queues the slot number; the reader then streams the queued slots in
 // order and frees each slot when its last word has been transferred. A capture fills all 512 words
 // from the capture tap and leaves as one packet. Writes take the SRAM port first, reads use the
-// free cycles, and a small queue in axis_tx keeps the stream gapless while tready is high.
+// free cycles, and a small queue in axis_tx keeps the stream gapless while tready is high. A
+// cancel ends a capture whose packet has not yet been offered, and clears the reader and queue.
 module msg_buf
   import aisrx_pkg::*;
 (
@@ -28,6 +29,7 @@
   output logic [15:0] slot_busy,
   input  logic [3:0]  cap_tap_sel,
   input  logic        cap_start,
+  input  logic        cap_cancel,
   input  logic        cap_valid,
   input  logic [31:0] cap_word,
   input  logic [31:0] cap_number,
@@ -181,10 +183,16 @@
   logic       capture_write;
   logic       capture_request;
   logic       capture_ready;
+  logic       capture_cancel;
   logic       job_start;
 
   assign capture_write = capturing & cap_valid;
 
+  // Only capture words can be in the reader and the queue while a capture is active, and once the
+  // packet's first word is offered tvalid stays high until its last word is taken. A cancel with
+  // tvalid low therefore finds no word of the packet on the stream.
+  assign capture_cancel = cap_cancel & cap_active & ~tvalid;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cap_active <= 1'b0;
@@ -209,6 +217,11 @@
       if (sent_last && sent_tag[4]) begin
         cap_active <= 1'b0;
       end
+      if (capture_cancel) begin
+        cap_active <= 1'b0;
+        capturing <= 1'b0;
+        capture_request <= 1'b0;
+      end
     end
   end
 
@@ -243,27 +256,32 @@
       job_word <= WORD_HEADER;
       data_left <= '0;
       read_addr <= '0;
-    end else if (job_start) begin
-      job_active <= 1'b1;
-      job_capture <= capture_request;
-      job_slot <= head_slot;
-      job_word <= WORD_HEADER;
-      if (capture_request) begin
-        data_left <= 10'd512;
-        read_addr <= 9'd0;
-      end else begin
-        data_left <= 10'(header_length[head_slot][7:2]) + 10'(|header_length[head_slot][1:0]);
-        read_addr <= {head_slot, 5'd0};
-      end
-    end else if (issue) begin
-      if (job_word == WORD_DATA) begin
-        data_left <= data_left - 10'd1;
-        read_addr <= read_addr + 9'd1;
-        if (issue_last) begin
-          job_active <= 1'b0;
+    end else begin
+      if (job_start) begin
+        job_active <= 1'b1;
+        job_capture <= capture_request;
+        job_slot <= head_slot;
+        job_word <= WORD_HEADER;
+        if (capture_request) begin
+          data_left <= 10'd512;
+          read_addr <= 9'd0;
+        end else begin
+          data_left <= 10'(header_length[head_slot][7:2]) + 10'(|header_length[head_slot][1:0]);
+          read_addr <= {head_slot, 5'd0};
+        end
+      end else if (issue) begin
+        if (job_word == WORD_DATA) begin
+          data_left <= data_left - 10'd1;
+          read_addr <= read_addr + 9'd1;
+          if (issue_last) begin
+            job_active <= 1'b0;
+          end
+        end else begin
+          job_word <= job_word + 2'd1;
         end
-      end else begin
-        job_word <= job_word + 2'd1;
+      end
+      if (capture_cancel) begin
+        job_active <= 1'b0;
       end
     end
   end
@@ -328,6 +346,11 @@
                   last: issue_last};
       tag[1] <= tag[0];
       tag[2] <= tag[1];
+      if (capture_cancel) begin
+        tag[0].valid <= 1'b0;
+        tag[1].valid <= 1'b0;
+        tag[2].valid <= 1'b0;
+      end
     end
   end
 
@@ -366,6 +389,7 @@
   ) u_axis_tx (
     .clk       (clk),
     .rst_n     (rst_n),
+    .flush     (capture_cancel),
     .push      (tag[2].valid),
     .push_data (push_data),
     .push_last (tag[2].last),
