--- a/tb/cangas_cm_tb.sv
+++ b/tb/cangas_cm_tb.sv
@@ -11,6 +11,7 @@
   localparam int RING_RESUME_EDGES = 5;
   localparam int DRAIN_CYCLES = 400;
   localparam int ERROR_LIMIT = 40;
+  localparam int STATUS_LONG_HOLD = 3;
   localparam realtime RING_PERIOD = 1.0;
   localparam realtime RING_OFFSET = 0.137;
 
@@ -96,6 +97,15 @@
     return $sformatf("tuser %0d tlast %0d tkeep %h tdata %h", word[37], word[36], word[35:32], word[31:0]);
   endfunction
 
+  function automatic int keep_bytes(logic [7:0] keep);
+    int count;
+    count = 0;
+    for (int i = 0; i < 8; i++)
+      if (keep[i])
+        count = i + 1;
+    return count;
+  endfunction
+
   function automatic logic [31:0] keep_mask(logic [3:0] keep);
     return {{8{keep[3]}}, {8{keep[2]}}, {8{keep[1]}}, {8{keep[0]}}};
   endfunction
@@ -137,6 +147,12 @@
   bit          source_restart = 1'b0;
   int          gap_percent = 0;
   bit          idle_noise = 1'b0;
+  bit          ignored_noise = 1'b0;     // random tkeep and reserved header bits where the engine ignores them
+  int          header_stall_cycles = 0;  // source idle after a data header
+  int          body_stall_cycles = 0;    // source idle after the second data beat of a packet
+  int          stall_left = 0;
+  int          header_stalls = 0;
+  int          body_stalls = 0;
 
   logic [39:0] expected_words [EXPECT_DEPTH];
   int          expected_count = 0;
@@ -155,11 +171,27 @@
   int ready_hold_beat = -1;
   int burst_left = 0;
   bit burst_ready = 1'b1;
+  logic [3:0] status_hold_mask = 4'h0;    // status beats held back
+  int status_hold_cycles = 0;
+  int status_hold_packet = -1;            // block_seq of the packet held, -1 for every packet
+
+  // BLOCK SEQUENCE
+  // The bench counts the status packets whose fourth beat was taken since rst_core_n was last
+  // released. The count is cleared while the reset is low, and beat 0 of every status packet must carry it.
+  logic [15:0] sequence_count = '0;
+  logic [15:0] case_sequence_base = '0;
+  bit     sequence_first = 1'b0;
+  int     sequence_firsts = 0;
+  int     sequence_checked = 0;
+  int     sequence_top = 0;
+  int     offer_wait = 0;                 // cycles the pending beat has been offered and not taken
+  int     status_long_holds = 0;
+  int     zero_blocks = 0;
 
   task automatic load_case(string name);
     string path;
     int handle;
-    path = $sformatf("tests/cases/%s.in.hex", name);
+    path = $sformatf("tests/cases/eco1/%s.in.hex", name);
     handle = $fopen(path, "r");
     if (handle == 0) begin
       fail($sformatf("cannot open %s", path));
@@ -185,7 +217,7 @@
     for (int i = 0; i < source_count; i++)
       source_starts[i] = (i == 0) || source_words[i - 1][72];
 
-    path = $sformatf("tests/cases/%s.out.hex", name);
+    path = $sformatf("tests/cases/eco1/%s.out.hex", name);
     handle = $fopen(path, "r");
     if (handle == 0) begin
       fail($sformatf("cannot open %s", path));
@@ -211,6 +243,7 @@
 
     case_name = name;
     case_bytes = 8 * source_count;
+    case_sequence_base = sequence_count;
     case_complete = 1'b0;
     source_index = 0;
     expected_index = 0;
@@ -241,10 +274,23 @@
   longint first_data_cycle = -1;
   longint last_data_cycle = -1;
 
+  // DROPPED BEATS
+  // Beats past the configured length of a data packet, beats of a configuration packet past the
+  // third and every body beat of a packet of unknown type are taken at full rate. The beat that
+  // completes the length and the one after it may wait, so the rule applies once the packet has
+  // brought eight bytes past the length.
+  int     packet_beat = 0;
+  int     packet_bytes = 0;
+  int     config_length = 65536;
+  bit     drop_due = 1'b0;
+  int     drops_checked = 0;
+
   function automatic void take_input();
     logic [75:0] beat;
     beat = source_words[source_index];
+    packet_beat = source_starts[source_index] ? 0 : packet_beat + 1;
     if (source_starts[source_index]) begin
+      packet_bytes = 0;
       input_type = beat[7:0];
       if (blocks_open != 0)
         fail($sformatf("%s input beat %0d: header (type %h) taken while %0d block(s) have not sent their status packet",
@@ -252,17 +298,61 @@
       if (beat[7:0] == 8'hD1) begin
         blocks_open = blocks_open + 1;
         blocks_taken = blocks_taken + 1;
+        if (beat[72])
+          zero_blocks = zero_blocks + 1;
       end
     end else if (measure && first_data_cycle < 0 && input_type == 8'hD1) begin
       first_data_cycle = cycle;
     end
+
+    // full-rate rule and source stalls
+    if (!source_starts[source_index] && input_type == 8'hD1)
+      packet_bytes = packet_bytes + (beat[72] ? keep_bytes(beat[71:64]) : 8);
+    if (!source_starts[source_index] && input_type == 8'hC1 && packet_beat == 2)
+      config_length = int'(beat[59:44]) + 1;
+    drop_due = !beat[72] && ((input_type == 8'hD1 && packet_bytes >= config_length + 8)
+                             || (input_type == 8'hC1 && packet_beat >= 3)
+                             || (input_type != 8'hD1 && input_type != 8'hC1 && packet_beat >= 1));
+    if (input_type == 8'hD1 && !beat[72] && packet_beat == 0 && header_stall_cycles > 0) begin
+      stall_left = header_stall_cycles;
+      header_stalls = header_stalls + 1;
+    end
+    if (input_type == 8'hD1 && !beat[72] && packet_beat == 2 && body_stall_cycles > 0) begin
+      stall_left = body_stall_cycles;
+      body_stalls = body_stalls + 1;
+    end
     source_index = source_index + 1;
   endfunction
 
   function automatic void take_output(logic [39:0] got);
     logic [39:0] want;
+    logic [39:0] got_case;
+    bit sequence_beat;
     string place;
     place = $sformatf("%s output beat %0d (packet %0d beat %0d)", case_name, expected_index, output_packets, output_beat);
+    sequence_beat = output_in_status && status_beat == 0;
+    got_case = got;
+
+    // block sequence
+    if (sequence_beat) begin
+      if (got[31:16] != sequence_count)
+        fail($sformatf("%s: block_seq %0d in status beat 0, expected %0d status packets sent in full since the core reset",
+                       place, got[31:16], sequence_count));
+      if (got[15:2] != 14'd0)
+        fail($sformatf("%s: status beat 0 bits 15:2 are %h, must be zero", place, got[15:2]));
+      if (sequence_first) begin
+        sequence_first = 1'b0;
+        sequence_firsts = sequence_firsts + 1;
+        if (got[31:16] != 16'd0)
+          fail($sformatf("%s: first status packet after core reset %0d carries block_seq %0d", place, core_resets, got[31:16]));
+      end
+      sequence_checked = sequence_checked + 1;
+      if (int'(got[31:16]) > sequence_top)
+        sequence_top = int'(got[31:16]);
+      got_case[31:16] = got[31:16] - case_sequence_base;
+    end
+    if (output_in_status && status_beat == 3 && offer_wait >= STATUS_LONG_HOLD)
+      status_long_holds = status_long_holds + 1;
 
     // protocol
     if (blocks_open == 0)
@@ -289,6 +379,7 @@
       if (got[36] || status_beat == 4) begin
         output_in_status = 1'b0;
         statuses_sent = statuses_sent + 1;
+        sequence_count = sequence_count + 16'd1;
         if (blocks_open > 0)
           blocks_open = blocks_open - 1;
       end
@@ -302,8 +393,9 @@
       fail($sformatf("%s: unexpected beat past the %0d expected: %s", place, expected_count, beat_text(got)));
     end else begin
       want = expected_words[expected_index];
-      if (want[37:32] != got[37:32] || (want[31:0] & keep_mask(want[35:32])) != (got[31:0] & keep_mask(want[35:32])))
-        fail($sformatf("%s: expected %s, got %s", place, beat_text(want), beat_text(got)));
+      if (want[37:32] != got[37:32] || (want[31:0] & keep_mask(want[35:32])) != (got_case[31:0] & keep_mask(want[35:32])))
+        fail($sformatf("%s: expected %s, got %s (block_seq of the case counted from %0d)",
+                       place, beat_text(want), beat_text(got), case_sequence_base));
       expected_index = expected_index + 1;
     end
 
@@ -319,6 +411,8 @@
   always @(negedge rst_core_n) begin
     core_reset_seen = 1'b1;
     core_resets = core_resets + 1;
+    sequence_count = '0;
+    sequence_first = 1'b1;
     #0.001;
     core_armed = 1'b1;
     if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
@@ -368,6 +462,16 @@
       end
 
       // input handshake
+      if (in_reset) begin
+        drop_due = 1'b0;
+        config_length = 65536;
+        stall_left = 0;
+      end else if (core_armed && drop_due && s_axis_tvalid) begin
+        drops_checked = drops_checked + 1;
+        if (!s_axis_tready)
+          fail($sformatf("%s input beat %0d: beat to be dropped (type %h, packet beat %0d, %0d bytes against a length of %0d) held off by s_axis_tready",
+                         case_name, source_index, input_type, packet_beat + 1, packet_bytes, config_length));
+      end
       input_taken = core_armed && !in_reset && s_axis_tvalid && s_axis_tready;
       if (input_taken) begin
         take_input();
@@ -385,6 +489,8 @@
         output_beat = 0;
         hold_pending = 1'b0;
         input_type = 8'h00;
+        sequence_count = '0;
+        offer_wait = 0;
       end else if (core_armed) begin
         if (hold_pending) begin
           if (!m_axis_tvalid)
@@ -397,6 +503,9 @@
         if (m_axis_tvalid && m_axis_tready) begin
           take_output(got);
           last_progress = cycle;
+          offer_wait = 0;
+        end else if (m_axis_tvalid) begin
+          offer_wait = offer_wait + 1;
         end
         hold_pending = m_axis_tvalid && !m_axis_tready;
         hold_word = got;
@@ -415,11 +524,18 @@
         drive = !s_axis_tvalid || input_taken;
       end
       if (drive) begin
-        if (source_index < source_count && $urandom_range(99) >= gap_percent) begin
+        if (stall_left > 0) begin
+          stall_left = stall_left - 1;
+          s_axis_tvalid <= 1'b0;
+        end else if (source_index < source_count && $urandom_range(99) >= gap_percent) begin
           s_axis_tvalid <= 1'b1;
           s_axis_tdata <= source_words[source_index][63:0];
           s_axis_tkeep <= source_words[source_index][71:64];
           s_axis_tlast <= source_words[source_index][72];
+          if (ignored_noise && source_starts[source_index])
+            s_axis_tdata[63:8] <= {$urandom, 24'($urandom)};
+          if (ignored_noise && !source_words[source_index][72])
+            s_axis_tkeep <= 8'($urandom);
         end else begin
           s_axis_tvalid <= 1'b0;
           if (idle_noise) begin
@@ -433,6 +549,9 @@
       // output ready
       if (ready_hold_beat >= 0 && expected_index == ready_hold_beat) begin
         m_axis_tready <= 1'b0;
+      end else if (output_in_status && status_hold_mask[status_beat[1:0]] && offer_wait < status_hold_cycles
+                   && (status_hold_packet < 0 || sequence_count == 16'(status_hold_packet))) begin
+        m_axis_tready <= 1'b0;
       end else if (ready_mode == READY_RANDOM) begin
         m_axis_tready <= $urandom_range(99) < ready_percent;
       end else if (ready_mode == READY_BURSTS) begin
@@ -649,6 +768,8 @@
       fail($sformatf("%s: %0d block(s) still without status after the case", case_name, blocks_open));
     $display("case %s: %0d input beats and %0d output beats matched at clk_core cycle %0d, %0d blocks and %0d status packets in the run",
              case_name, source_count, expected_count, cycle, blocks_taken, statuses_sent);
+    $display("case %s: block_seq checked in %0d status packets, %0d since the last core reset", case_name, sequence_checked,
+             sequence_count);
   endtask
 
   task automatic play_case(string name);
@@ -660,6 +781,14 @@
     ready_mode = mode;
     ready_percent = percent;
     ready_hold_beat = -1;
+    status_hold_mask = 4'h0;
+    status_hold_packet = -1;
+  endtask
+
+  task automatic hold_status(logic [3:0] mask, int cycles, int packet);
+    status_hold_mask = mask;
+    status_hold_cycles = cycles;
+    status_hold_packet = packet;
   endtask
 
   // Waits until input beat index is offered and would be taken at the next edge.
@@ -673,6 +802,23 @@
       step();
   endtask
 
+  // Waits until the given beat of the status packet whose block_seq is packet is offered, and
+  // with taking set, until it would be taken at the next edge.
+  task automatic wait_status_beat(int packet, int beat, bit taking);
+    while (!(m_axis_tvalid && (m_axis_tready || !taking) && output_in_status && status_beat == beat
+             && sequence_count == 16'(packet)))
+      step();
+  endtask
+
+  function automatic int expected_statuses();
+    int count;
+    count = 0;
+    for (int i = 0; i < expected_count; i++)
+      if (expected_words[i][37] && expected_words[i][36])
+        count = count + 1;
+    return count;
+  endfunction
+
   task automatic restart_after_reset(string name);
     wait (rst_core_n == 1'b0);
     #0.01;
@@ -722,6 +868,9 @@
   task automatic test_config();
     use_sink(READY_ALWAYS, 100);
     play_case("config");
+    $display("config: %0d cycles with a beat due at full rate", drops_checked);
+    if (drops_checked < 10)
+      fail($sformatf("config: only %0d cycles with a beat due at full rate past the length of 600", drops_checked));
     core_reset_at(0.4);
     use_sink(READY_BURSTS, 0);
     header_waits = 0;
@@ -733,10 +882,22 @@
     play_case("frozen");
   endtask
 
+  // The source stalls leave the byte buffer empty while a block is open: after each data header,
+  // and after the second data beat for long enough that every byte taken so far is coded.
   task automatic test_lengths();
     use_sink(READY_RANDOM, 70);
     gap_percent = 10;
+    ignored_noise = 1'b1;
+    header_stall_cycles = 120;
+    body_stall_cycles = 2000;
     play_case("lengths");
+    play_case("length_bits");
+    $display("lengths: %0d cycles with a beat due at full rate, %0d stalls after a header, %0d after a data beat",
+             drops_checked, header_stalls, body_stalls);
+    if (drops_checked < 3)
+      fail($sformatf("lengths: only %0d cycles with a beat due at full rate", drops_checked));
+    if (header_stalls == 0 || body_stalls == 0)
+      fail("lengths: the source never stalled inside a data packet");
   endtask
 
   task automatic test_backpressure();
@@ -875,6 +1036,8 @@
     play_case("errors");
     use_sink(READY_ALWAYS, 100);
     play_case("saturate");
+    use_sink(READY_RANDOM, 90);
+    play_case("single_errors");
   endtask
 
   task automatic test_wrap();
@@ -889,6 +1052,71 @@
     play_case("history_fault");
   endtask
 
+  task automatic test_sequence();
+    real phases [8] = '{0.05, 0.93, 0.31, 0.62, 0.17, 0.78, 0.49, 0.86};
+    int packets;
+    use_sink(READY_ALWAYS, 100);
+    start_case("sequence");
+    packets = expected_statuses();
+    if (packets < 257)
+      fail($sformatf("sequence: %0d status packets in the case, too few to pass block_seq 255", packets));
+
+    // a core reset in each status beat held by back-pressure, with the count above zero
+    for (int beat = 0; beat < 4; beat++) begin
+      allow_cycles(longint'(case_bytes) * 200 + 20000);
+      hold_status(4'(1 << beat), 1000000, beat + 1);
+      wait_status_beat(beat + 1, beat, 1'b0);
+      wait_cycles(STATUS_LONG_HOLD + 1);
+      #((phases[beat] - 0.02) * core_period);
+      core_reset_then("sequence");
+      use_sink(READY_ALWAYS, 100);
+    end
+
+    // a core reset in each status beat about to be taken
+    for (int beat = 0; beat < 4; beat++) begin
+      allow_cycles(longint'(case_bytes) * 200 + 20000);
+      wait_status_beat(1, beat, 1'b1);
+      #((phases[beat + 4] - 0.02) * core_period);
+      core_reset_then("sequence");
+    end
+
+    // beat 3 taken, then a core reset in the next cycle
+    allow_cycles(longint'(case_bytes) * 200 + 20000);
+    wait_status_beat(2, 3, 1'b1);
+    step();
+    #((0.38 - 0.02) * core_period);
+    core_reset_then("sequence");
+
+    // a core reset in mid-traffic
+    use_sink(READY_RANDOM, 60);
+    gap_percent = 20;
+    allow_cycles(longint'(case_bytes) * 200 + 20000);
+    while (sequence_count < 16'd3)
+      step();
+    wait_cycles($urandom_range(600, 20));
+    #(($urandom_range(900, 50) / 1000.0 - 0.02) * core_period);
+    core_reset_then("sequence");
+
+    // the whole case after the last reset, with beats 0 and 3 of every status packet held back
+    use_sink(READY_RANDOM, 75);
+    hold_status(4'b1001, STATUS_LONG_HOLD + 1, -1);
+    allow_cycles(longint'(case_bytes) * 200 + 20000);
+    finish_case();
+
+    $display("sequence: %0d core resets, %0d first status packets after a reset, %0d zero-byte blocks, %0d holds of status beat 3, block_seq up to %0d",
+             core_resets, sequence_firsts, zero_blocks, status_long_holds, sequence_top);
+    if (sequence_count != 16'(packets))
+      fail($sformatf("sequence: %0d status packets counted after the last core reset, %0d in the case", sequence_count, packets));
+    if (sequence_top < 256)
+      fail($sformatf("sequence: block_seq reached only %0d", sequence_top));
+    if (sequence_firsts != core_resets)
+      fail($sformatf("sequence: %0d core resets but %0d first status packets after one", core_resets, sequence_firsts));
+    if (zero_blocks == 0)
+      fail("sequence: no zero-byte block in the case");
+    if (status_long_holds == 0)
+      fail($sformatf("sequence: status beat 3 was never held for %0d cycles", STATUS_LONG_HOLD));
+  endtask
+
   // MAIN SEQUENCE
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -949,6 +1177,8 @@
       test_wrap();
     else if (test_name == "history_fault")
       test_history_fault();
+    else if (test_name == "sequence")
+      test_sequence();
     else
       fail($sformatf("unknown test %s", test_name));
 
