--- a/rtl/cm_stream_out.sv
+++ b/rtl/cm_stream_out.sv
@@ -128,10 +128,11 @@
   logic        next_last;
   logic [31:0] status_word;
   logic [3:0]  last_keep;
+  logic [15:0] block_seq_q;                // status packets sent in full since reset
 
   always_comb begin
     case (status_index_q)
-      2'd0:    status_word = {30'd0, end_flags};
+      2'd0:    status_word = {block_seq_q, 14'd0, end_flags};
       2'd1:    status_word = end_bytes_coded;
       2'd2:    status_word = packet_bytes_q;
       default: status_word = {end_uncorrectable, end_corrected};
@@ -216,6 +217,17 @@
     end
   end
 
+  // BLOCK SEQUENCE
+  // The count steps a cycle after the last status beat is taken, long before the next
+  // block's status can start, and wraps from 65,535 to 0.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      block_seq_q <= 16'd0;
+    end else if (block_done_q) begin
+      block_seq_q <= block_seq_q + 16'd1;
+    end
+  end
+
   assign block_done    = block_done_q;
   assign m_axis_tdata  = out_data_q;
   assign m_axis_tkeep  = out_keep_q;
