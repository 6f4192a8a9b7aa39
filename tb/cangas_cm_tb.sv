`timescale 1ns/1ps

module cangas_cm_tb;

  localparam int SOURCE_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 16384;
  localparam int CLEAR_CYCLES = 256;
  localparam int BYTE_CYCLES_LIMIT = 82;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_RESUME_EDGES = 5;
  localparam int DRAIN_CYCLES = 400;
  localparam int ERROR_LIMIT = 40;
  localparam realtime RING_PERIOD = 1.0;
  localparam realtime RING_OFFSET = 0.137;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  realtime core_period = 1.25;

  // DUT PORTS
  logic [63:0]  s_axis_tdata = '0;
  logic [7:0]   s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  m_axis_tdata;
  logic [3:0]   m_axis_tkeep;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [287:0] ring_in = '0;
  logic [287:0] ring_out;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  cangas_cm dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RESULTS
  string test_name = "";
  int    errors = 0;
  bit    finished = 1'b0;

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("test %s finished at %0.3f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d error(s)", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    errors = errors + 1;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  endfunction

  function automatic string beat_text(logic [39:0] word);
    return $sformatf("tuser %0d tlast %0d tkeep %h tdata %h", word[37], word[36], word[35:32], word[31:0]);
  endfunction

  function automatic logic [31:0] keep_mask(logic [3:0] keep);
    return {{8{keep[3]}}, {8{keep[2]}}, {8{keep[1]}}, {8{keep[0]}}};
  endfunction

  function automatic logic [287:0] random_word();
    logic [287:0] word;
    for (int i = 0; i < 9; i++)
      word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  // CLOCK GENERATION
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    clk_core = 1'b0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The ring clock starts at an odd offset, so its edges never fall in step with clk_core.
  initial begin
    clk_ring = 1'b0;
    #(RING_OFFSET);
    forever begin
      #(RING_PERIOD / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // SOURCE AND EXPECTED STREAMS
  logic [75:0] source_words [SOURCE_DEPTH];
  bit          source_starts [SOURCE_DEPTH];
  int          source_count = 0;
  int          source_index = 0;
  bit          source_restart = 1'b0;
  int          gap_percent = 0;
  bit          idle_noise = 1'b0;

  logic [39:0] expected_words [EXPECT_DEPTH];
  int          expected_count = 0;
  int          expected_index = 0;
  string       case_name = "none";
  int          case_bytes = 0;
  bit          case_complete = 1'b0;
  event        case_done;

  // sink modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_hold_beat = -1;
  int burst_left = 0;
  bit burst_ready = 1'b1;

  task automatic load_case(string name);
    string path;
    int handle;
    path = $sformatf("tests/cases/%s.in.hex", name);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_bench();
      return;
    end
    $fclose(handle);
    for (int i = 0; i < SOURCE_DEPTH; i++)
      source_words[i] = {3'b111, 73'd0};
    $readmemh(path, source_words);
    source_count = -1;
    for (int i = 0; i < SOURCE_DEPTH; i++) begin
      if (source_words[i][75:73] != 3'b000) begin
        source_count = i;
        break;
      end
    end
    if (source_count < 1 || source_words[source_count][75:73] != 3'b111) begin
      fail($sformatf("%s has no end marker within %0d beats", path, SOURCE_DEPTH));
      finish_bench();
      return;
    end
    for (int i = 0; i < source_count; i++)
      source_starts[i] = (i == 0) || source_words[i - 1][72];

    path = $sformatf("tests/cases/%s.out.hex", name);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_bench();
      return;
    end
    $fclose(handle);
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected_words[i] = {2'b11, 38'd0};
    $readmemh(path, expected_words);
    expected_count = -1;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expected_words[i][39:38] != 2'b00) begin
        expected_count = i;
        break;
      end
    end
    if (expected_count < 1 || expected_words[expected_count][39:38] != 2'b11) begin
      fail($sformatf("%s has no end marker within %0d beats", path, EXPECT_DEPTH));
      finish_bench();
      return;
    end

    case_name = name;
    case_bytes = 8 * source_count;
    case_complete = 1'b0;
    source_index = 0;
    expected_index = 0;
    source_restart = 1'b1;
  endtask

  // MONITOR STATE
  longint cycle = 0;
  longint deadline = 1000;
  longint last_progress = 0;
  bit     core_armed = 1'b0;
  bit     core_reset_seen = 1'b0;
  int     core_resets = 0;
  int     release_edges = 0;
  bit     ready_latency_open = 1'b0;
  int     blocks_open = 0;
  int     blocks_taken = 0;
  int     statuses_sent = 0;
  logic [7:0] input_type = 8'h00;
  bit     output_in_status = 1'b0;
  int     status_beat = 0;
  int     output_packets = 0;
  int     output_beat = 0;
  bit     hold_pending = 1'b0;
  logic [39:0] hold_word = '0;
  int     header_waits = 0;
  bit     measure = 1'b0;
  longint first_data_cycle = -1;
  longint last_data_cycle = -1;

  function automatic void take_input();
    logic [75:0] beat;
    beat = source_words[source_index];
    if (source_starts[source_index]) begin
      input_type = beat[7:0];
      if (blocks_open != 0)
        fail($sformatf("%s input beat %0d: header (type %h) taken while %0d block(s) have not sent their status packet",
                       case_name, source_index, beat[7:0], blocks_open));
      if (beat[7:0] == 8'hD1) begin
        blocks_open = blocks_open + 1;
        blocks_taken = blocks_taken + 1;
      end
    end else if (measure && first_data_cycle < 0 && input_type == 8'hD1) begin
      first_data_cycle = cycle;
    end
    source_index = source_index + 1;
  endfunction

  function automatic void take_output(logic [39:0] got);
    logic [39:0] want;
    string place;
    place = $sformatf("%s output beat %0d (packet %0d beat %0d)", case_name, expected_index, output_packets, output_beat);

    // protocol
    if (blocks_open == 0)
      fail($sformatf("%s: beat sent with no block open: %s", place, beat_text(got)));
    if (!output_in_status) begin
      if (got[37])
        fail($sformatf("%s: tuser set on a data packet beat", place));
      if (!got[36] && got[35:32] != 4'hF)
        fail($sformatf("%s: tkeep %h on a data beat before tlast", place, got[35:32]));
      if (got[36] && got[35:32] != 4'h1 && got[35:32] != 4'h3 && got[35:32] != 4'h7 && got[35:32] != 4'hF)
        fail($sformatf("%s: tkeep %h on the last data beat is not contiguous from bit 0", place, got[35:32]));
      if (got[36]) begin
        output_in_status = 1'b1;
        status_beat = 0;
      end
    end else begin
      if (!got[37])
        fail($sformatf("%s: tuser low on status beat %0d", place, status_beat));
      if (got[35:32] != 4'hF)
        fail($sformatf("%s: tkeep %h on status beat %0d", place, got[35:32], status_beat));
      if (got[36] != (status_beat == 3))
        fail($sformatf("%s: tlast %0d on status beat %0d", place, got[36], status_beat));
      status_beat = status_beat + 1;
      if (got[36] || status_beat == 4) begin
        output_in_status = 1'b0;
        statuses_sent = statuses_sent + 1;
        if (blocks_open > 0)
          blocks_open = blocks_open - 1;
      end
    end

    if (measure && last_data_cycle < 0 && !got[37] && got[36])
      last_data_cycle = cycle;

    // expected stream
    if (expected_index >= expected_count) begin
      fail($sformatf("%s: unexpected beat past the %0d expected: %s", place, expected_count, beat_text(got)));
    end else begin
      want = expected_words[expected_index];
      if (want[37:32] != got[37:32] || (want[31:0] & keep_mask(want[35:32])) != (got[31:0] & keep_mask(want[35:32])))
        fail($sformatf("%s: expected %s, got %s", place, beat_text(want), beat_text(got)));
      expected_index = expected_index + 1;
    end

    if (got[36]) begin
      output_packets = output_packets + 1;
      output_beat = 0;
    end else begin
      output_beat = output_beat + 1;
    end
  endfunction

  // CORE RESET EDGE
  always @(negedge rst_core_n) begin
    core_reset_seen = 1'b1;
    core_resets = core_resets + 1;
    #0.001;
    core_armed = 1'b1;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("1 ps after rst_core_n fell: s_axis_tready %b m_axis_tvalid %b, both must fall with the reset",
                     s_axis_tready, m_axis_tvalid));
  end

  always @(posedge s_axis_tready or posedge m_axis_tvalid) begin
    if (core_armed && !rst_core_n)
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b rose while rst_core_n is low", s_axis_tready, m_axis_tvalid));
  end

  // STREAM DRIVER AND CHECKS
  always @(posedge clk_core) begin : stream
    logic [39:0] got;
    bit in_reset;
    bit input_taken;
    bit drive;
    if (!finished) begin
      cycle = cycle + 1;
      in_reset = !rst_core_n || core_reset_seen;
      core_reset_seen = 1'b0;
      got = {2'b00, m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};

      // reset rules
      if (!rst_core_n) begin
        release_edges = 0;
        ready_latency_open = 1'b1;
      end else if (release_edges < 1000000) begin
        release_edges = release_edges + 1;
      end
      if (core_armed) begin
        if (in_reset && (s_axis_tready || m_axis_tvalid))
          fail($sformatf("clk_core edge under core reset: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
        if (!in_reset && release_edges <= CLEAR_CYCLES && (s_axis_tready || m_axis_tvalid))
          fail($sformatf("clk_core edge %0d after rst_core_n rose: s_axis_tready %b m_axis_tvalid %b before the memories are cleared",
                         release_edges, s_axis_tready, m_axis_tvalid));
        if (!in_reset && ready_latency_open && s_axis_tready === 1'b1) begin
          ready_latency_open = 1'b0;
          $display("core reset %0d: s_axis_tready rose at clk_core edge %0d after release", core_resets, release_edges);
        end
        if (!in_reset && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser}))
          fail($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                         s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser));
        if (!in_reset && m_axis_tvalid === 1'b1 && $isunknown({m_axis_tkeep, m_axis_tdata}))
          fail($sformatf("unknown m_axis payload with m_axis_tvalid high: %s", beat_text(got)));
      end

      // input handshake
      input_taken = core_armed && !in_reset && s_axis_tvalid && s_axis_tready;
      if (input_taken) begin
        take_input();
        last_progress = cycle;
      end
      if (core_armed && !in_reset && s_axis_tvalid && !s_axis_tready && source_index < source_count
          && source_starts[source_index] && blocks_open != 0)
        header_waits = header_waits + 1;

      // output handshake and hold rules
      if (in_reset) begin
        blocks_open = 0;
        output_in_status = 1'b0;
        status_beat = 0;
        output_beat = 0;
        hold_pending = 1'b0;
        input_type = 8'h00;
      end else if (core_armed) begin
        if (hold_pending) begin
          if (!m_axis_tvalid)
            fail($sformatf("%s output beat %0d: m_axis_tvalid dropped before the beat was taken, was %s",
                           case_name, expected_index, beat_text(hold_word)));
          else if (got != hold_word)
            fail($sformatf("%s output beat %0d: beat changed while waiting for m_axis_tready: was %s, now %s",
                           case_name, expected_index, beat_text(hold_word), beat_text(got)));
        end
        if (m_axis_tvalid && m_axis_tready) begin
          take_output(got);
          last_progress = cycle;
        end
        hold_pending = m_axis_tvalid && !m_axis_tready;
        hold_word = got;
      end

      if (!case_complete && source_index >= source_count && expected_index >= expected_count) begin
        case_complete = 1'b1;
        -> case_done;
      end

      // next input beat
      if (source_restart) begin
        source_restart = 1'b0;
        drive = 1'b1;
      end else begin
        drive = !s_axis_tvalid || input_taken;
      end
      if (drive) begin
        if (source_index < source_count && $urandom_range(99) >= gap_percent) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= source_words[source_index][63:0];
          s_axis_tkeep <= source_words[source_index][71:64];
          s_axis_tlast <= source_words[source_index][72];
        end else begin
          s_axis_tvalid <= 1'b0;
          if (idle_noise) begin
            s_axis_tdata <= {$urandom, $urandom};
            s_axis_tkeep <= 8'($urandom);
            s_axis_tlast <= 1'($urandom);
          end
        end
      end

      // output ready
      if (ready_hold_beat >= 0 && expected_index == ready_hold_beat) begin
        m_axis_tready <= 1'b0;
      end else if (ready_mode == READY_RANDOM) begin
        m_axis_tready <= $urandom_range(99) < ready_percent;
      end else if (ready_mode == READY_BURSTS) begin
        if (burst_left <= 0) begin
          burst_ready = !burst_ready;
          if (burst_ready)
            burst_left = $urandom_range(40, 1);
          else if ($urandom_range(9) == 0)
            burst_left = $urandom_range(3000, 500);
          else
            burst_left = $urandom_range(200, 1);
        end
        burst_left = burst_left - 1;
        m_axis_tready <= burst_ready;
      end else begin
        m_axis_tready <= 1'b1;
      end

      // watchdog
      if (cycle > deadline) begin
        fail($sformatf("watchdog: %s still running at clk_core cycle %0d, input beat %0d of %0d, output beat %0d of %0d, last handshake at cycle %0d",
                       case_name, cycle, source_index, source_count, expected_index, expected_count, last_progress));
        finish_bench();
      end
    end
  end

  // RING DRIVER AND CHECKS
  localparam int RING_IDLE = 0;
  localparam int RING_RUN = 1;
  localparam int RING_ASSERTED = 2;
  localparam int RING_RELEASED = 3;

  int ring_pattern = 0;
  int ring_state = RING_IDLE;
  int ring_falls = 0;
  int ring_rises = 0;
  int ring_falls_seen = 0;
  int ring_rises_seen = 0;
  int ring_count = 0;
  longint ring_edges = 0;
  longint ring_words = 0;
  realtime ring_edge_time = 0.0;
  logic [287:0] ring_previous = '0;
  logic [287:0] ring_entered = '0;

  always @(negedge rst_ring_n)
    ring_falls = ring_falls + 1;

  always @(posedge rst_ring_n)
    ring_rises = ring_rises + 1;

  always @(posedge clk_ring) begin : ring
    logic [287:0] word;
    logic [287:0] seen;
    if (!finished) begin
      ring_edge_time = $realtime;
      ring_edges = ring_edges + 1;
      seen = ring_out;

      if (ring_falls != ring_falls_seen) begin
        ring_falls_seen = ring_falls;
        ring_state = RING_ASSERTED;
        ring_count = 0;
      end
      if (ring_rises != ring_rises_seen) begin
        ring_rises_seen = ring_rises;
        if (ring_state != RING_IDLE || ring_falls_seen != 0) begin
          ring_state = RING_RELEASED;
          ring_count = 0;
        end
      end

      case (ring_state)
        RING_RUN: begin
          if (seen !== ring_entered)
            fail($sformatf("ring_out at clk_ring edge %0d is not ring_in of two cycles earlier: expected %h, got %h",
                           ring_edges, ring_entered, seen));
          ring_words = ring_words + 1;
        end
        // The power-up reset is judged only once it has reached the exit stage.
        RING_ASSERTED: begin
          ring_count = ring_count + 1;
          if (ring_count == 1 && ring_falls_seen > 1 && seen !== ring_entered)
            fail($sformatf("ring_out at the first clk_ring edge after rst_ring_n fell: expected %h, got %h", ring_entered, seen));
          if (ring_count == 2 && ring_falls_seen > 1 && seen !== ring_entered && seen !== '0)
            fail($sformatf("ring_out one clk_ring edge after rst_ring_n fell is neither zero nor a whole word: expected %h, got %h",
                           ring_entered, seen));
          if (ring_count >= 3 && seen !== '0)
            fail($sformatf("ring_out not zero %0d clk_ring edges after rst_ring_n fell: %h", ring_count - 1, seen));
        end
        RING_RELEASED: begin
          ring_count = ring_count + 1;
          if (ring_count >= 3 && seen === ring_entered && seen !== '0) begin
            ring_state = RING_RUN;
            ring_words = ring_words + 1;
          end else if (seen !== '0) begin
            fail($sformatf("ring_out %0d clk_ring edges after rst_ring_n rose is neither zero nor the word that entered two cycles earlier: expected %h, got %h",
                           ring_count - 1, ring_entered, seen));
          end else if (ring_count >= RING_RESUME_EDGES) begin
            fail($sformatf("ring_out still zero %0d clk_ring edges after rst_ring_n rose", ring_count - 1));
            ring_state = RING_RUN;
          end
        end
        default: ;
      endcase

      ring_entered = ring_previous;
      ring_previous = ring_in;

      case (ring_pattern)
        1: begin
          case (ring_edges % 16)
            0: word = '1;
            1: word = '0;
            2: word = {144{2'b01}};
            3: word = {144{2'b10}};
            4: word = 288'd1 << (ring_edges % 288);
            5: word = ~(288'd1 << (ring_edges % 288));
            default: word = random_word();
          endcase
        end
        default: word = random_word();
      endcase
      ring_in <= word;
    end
  end

  // A reset that clears ring_out away from a clk_ring edge would tear the word that the neighbour
  // captures. Only the any-bit-set summary is watched, because a change trigger on all 288 bits
  // slows every run.
  wire ring_out_set = |ring_out;

  always @(ring_out_set) begin
    if (ring_state != RING_IDLE && $realtime != ring_edge_time)
      fail($sformatf("ring_out changed at %0.3f ns, between clk_ring edges (last edge at %0.3f ns)", $realtime, ring_edge_time));
  end

  // SEQUENCE HELPERS
  task automatic step();
    @(posedge clk_core);
    #(0.02 * core_period);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      step();
  endtask

  task automatic allow_cycles(longint count);
    deadline = cycle + count;
  endtask

  // Moves an asynchronous event off the edges of both clocks by at least 40 ps.
  task automatic avoid_edges();
    realtime core_phase;
    realtime ring_phase;
    for (int tries = 0; tries < 20; tries++) begin
      core_phase = $realtime - (core_period / 2.0) - core_period * $floor(($realtime - core_period / 2.0) / core_period);
      ring_phase = $realtime - (RING_OFFSET + RING_PERIOD / 2.0) - RING_PERIOD * $floor(($realtime - RING_OFFSET - RING_PERIOD / 2.0) / RING_PERIOD);
      if (core_phase > 0.04 && core_phase < core_period - 0.04 && ring_phase > 0.04 && ring_phase < RING_PERIOD - 0.04)
        break;
      #0.05;
    end
  endtask

  // The phase is a fraction of the clk_core cycle after an edge.
  task automatic core_reset_at(real phase);
    @(posedge clk_core);
    #(phase * core_period);
    rst_core_n = 1'b0;
    #(CORE_RESET_CYCLES * core_period);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset_at(real phase);
    @(posedge clk_ring);
    #(phase * RING_PERIOD);
    rst_ring_n = 1'b0;
    #(RING_RESET_CYCLES * RING_PERIOD);
    rst_ring_n = 1'b1;
  endtask

  task automatic both_resets_now();
    avoid_edges();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        #(RING_RESET_CYCLES * RING_PERIOD);
        rst_ring_n = 1'b1;
      end
      begin
        #(CORE_RESET_CYCLES * core_period);
        rst_core_n = 1'b1;
      end
    join
  endtask

  // The watchdog allows 200 clk_core cycles a byte, about 2.5 times the rate limit.
  task automatic start_case(string name);
    load_case(name);
    allow_cycles(longint'(case_bytes) * 200 + 20000);
  endtask

  // The stream process signals the end of a case, so the long runs wake no sequence code each cycle.
  task automatic finish_case();
    if (!case_complete)
      @(case_done);
    wait_cycles(DRAIN_CYCLES);
    if (expected_index != expected_count)
      fail($sformatf("%s: %0d output beats seen, %0d expected", case_name, expected_index, expected_count));
    if (blocks_open != 0)
      fail($sformatf("%s: %0d block(s) still without status after the case", case_name, blocks_open));
    $display("case %s: %0d input beats and %0d output beats matched at clk_core cycle %0d, %0d blocks and %0d status packets in the run",
             case_name, source_count, expected_count, cycle, blocks_taken, statuses_sent);
  endtask

  task automatic play_case(string name);
    start_case(name);
    finish_case();
  endtask

  task automatic use_sink(int mode, int percent);
    ready_mode = mode;
    ready_percent = percent;
    ready_hold_beat = -1;
  endtask

  // Waits until input beat index is offered and would be taken at the next edge.
  task automatic wait_input_taking(int index);
    while (!(s_axis_tvalid && s_axis_tready && source_index == index))
      step();
  endtask

  task automatic wait_output_offered(int index);
    while (!(m_axis_tvalid && expected_index == index))
      step();
  endtask

  task automatic restart_after_reset(string name);
    wait (rst_core_n == 1'b0);
    #0.01;
    load_case(name);
  endtask

  // Pulses the core reset from now and offers the header of a case from inside the reset.
  task automatic core_reset_then(string name);
    fork
      begin
        rst_core_n = 1'b0;
        #(CORE_RESET_CYCLES * core_period);
        rst_core_n = 1'b1;
      end
      restart_after_reset(name);
    join
  endtask

  // TESTS
  task automatic test_workload();
    longint span;
    int length;
    int figure;
    use_sink(READY_ALWAYS, 100);
    measure = 1'b1;
    play_case("workload");
    length = 0;
    for (int i = 0; i + 1 < expected_count; i++) begin
      if (expected_words[i][37] && expected_words[i][36] == 1'b0 && (i == 0 || !expected_words[i - 1][37])) begin
        length = expected_words[i + 1][31:0];
        break;
      end
    end
    if (first_data_cycle < 0 || last_data_cycle < 0 || length <= 0) begin
      fail("workload: first data beat or last compressed beat not seen");
    end else begin
      span = last_data_cycle - first_data_cycle;
      figure = int'((span + length - 1) / length);
      $display("workload: %0d clk_core cycles from the first data beat taken to the last compressed beat sent, %0d bytes",
               span, length);
      $display("FIGURE byte_cycles %0d", figure);
      if (figure > BYTE_CYCLES_LIMIT)
        fail($sformatf("byte_cycles %0d is over the limit of %0d", figure, BYTE_CYCLES_LIMIT));
    end
  endtask

  task automatic test_config();
    use_sink(READY_ALWAYS, 100);
    play_case("config");
    core_reset_at(0.4);
    use_sink(READY_BURSTS, 0);
    header_waits = 0;
    play_case("config_behind");
    $display("config_behind: headers waited %0d clk_core cycles behind open blocks", header_waits);
    if (header_waits == 0)
      fail("config_behind: no header ever waited behind an open block, so the case did not exercise the rule");
    use_sink(READY_ALWAYS, 100);
    play_case("frozen");
  endtask

  task automatic test_lengths();
    use_sink(READY_RANDOM, 70);
    gap_percent = 10;
    play_case("lengths");
  endtask

  task automatic test_backpressure();
    idle_noise = 1'b1;
    gap_percent = 45;
    use_sink(READY_BURSTS, 0);
    start_case("backpressure");
    while (expected_index < expected_count / 2)
      @(posedge clk_core);
    step();
    use_sink(READY_RANDOM, 35);
    finish_case();
  endtask

  task automatic test_ring();
    ring_pattern = 1;
    use_sink(READY_RANDOM, 60);
    gap_percent = 20;
    play_case("config_behind");
    if (ring_words < 1000)
      fail($sformatf("ring: only %0d words checked", ring_words));
  endtask

  task automatic test_reset_core();
    real phases [8] = '{0.05, 0.93, 0.31, 0.62, 0.17, 0.78, 0.49, 0.86};
    int index;
    int last_data;

    // every input beat of a packet, in the cycle it would be taken
    use_sink(READY_ALWAYS, 100);
    start_case("after_reset");
    for (int beat = 0; beat < source_count; beat++) begin
      allow_cycles(longint'(case_bytes) * 200 + 20000);
      wait_input_taking(beat);
      #((phases[beat % 8] - 0.02) * core_period);
      core_reset_then("after_reset");
    end

    // output beats held by back-pressure, then withdrawn
    last_data = expected_count - 5;
    for (int pass = 0; pass < 4; pass++) begin
      index = pass == 0 ? 0 : pass == 1 ? last_data : pass == 2 ? expected_count - 4 : expected_count - 1;
      ready_hold_beat = index;
      allow_cycles(longint'(case_bytes) * 200 + 20000);
      wait_output_offered(index);
      wait_cycles(3);
      #((phases[pass] - 0.02) * core_period);
      core_reset_then("after_reset");
      ready_hold_beat = -1;
    end

    // output beats about to be taken
    for (int pass = 0; pass < 3; pass++) begin
      index = pass == 0 ? 1 : pass == 1 ? expected_count - 3 : expected_count - 1;
      allow_cycles(longint'(case_bytes) * 200 + 20000);
      while (!(m_axis_tvalid && m_axis_tready && expected_index == index))
        step();
      #((phases[pass + 4] - 0.02) * core_period);
      core_reset_then("after_reset");
    end

    // random points in mid-traffic, two of them after a configuration packet
    use_sink(READY_RANDOM, 50);
    gap_percent = 30;
    for (int pass = 0; pass < 3; pass++) begin
      allow_cycles(longint'(case_bytes) * 200 + 20000);
      wait_cycles(CLEAR_CYCLES + $urandom_range(4000, 20));
      #(($urandom_range(900, 50) / 1000.0 - 0.02) * core_period);
      core_reset_then(pass < 2 ? "config_behind" : "after_reset");
    end

    // the block after the last reset, in full
    use_sink(READY_ALWAYS, 100);
    gap_percent = 0;
    allow_cycles(longint'(case_bytes) * 200 + 20000);
    finish_case();
    $display("reset_core: %0d core resets", core_resets);
  endtask

  task automatic test_reset_ring();
    int resets;
    bit done;
    real phases [6] = '{0.23, 0.71, 0.05, 0.94, 0.48, 0.37};
    resets = 0;
    done = 1'b0;
    use_sink(READY_RANDOM, 70);
    fork
      begin
        play_case("lengths");
        done = 1'b1;
      end
      begin
        while (!done) begin
          #(RING_PERIOD * $urandom_range(1500, 600));
          if (!done) begin
            ring_reset_at(phases[resets % 6]);
            resets = resets + 1;
          end
        end
      end
    join
    $display("reset_ring: %0d ring resets, %0d ring words checked", resets, ring_words);
    if (resets < 4)
      fail($sformatf("reset_ring: only %0d ring resets during the case", resets));
  endtask

  task automatic test_reset_both();
    // from the power-up state, at the minimum lengths
    use_sink(READY_ALWAYS, 100);
    play_case("after_reset");

    // from states reached in mid-traffic, including the clearing after a reset
    use_sink(READY_BURSTS, 0);
    gap_percent = 25;
    start_case("config_behind");
    for (int pass = 0; pass < 4; pass++) begin
      allow_cycles(longint'(case_bytes) * 200 + 40000);
      if (pass == 2)
        wait_cycles($urandom_range(CLEAR_CYCLES - 10, 5));
      else
        wait_cycles(CLEAR_CYCLES + $urandom_range(6000, 100));
      #(($urandom_range(900, 50) / 1000.0) * core_period);
      fork
        both_resets_now();
        restart_after_reset(pass == 3 ? "after_reset" : "config_behind");
      join
    end
    use_sink(READY_ALWAYS, 100);
    gap_percent = 0;
    allow_cycles(longint'(case_bytes) * 200 + 20000);
    finish_case();
  endtask

  task automatic test_errors();
    use_sink(READY_RANDOM, 80);
    play_case("errors");
    use_sink(READY_ALWAYS, 100);
    play_case("saturate");
  endtask

  task automatic test_wrap();
    use_sink(READY_ALWAYS, 100);
    play_case("wrap");
  endtask

  // The model of the history macro reads every word with data bits 0 and 1 flipped in this
  // test (tb/models/fakeram7_2048x39.v), so every match read is uncorrectable.
  task automatic test_history_fault();
    use_sink(READY_RANDOM, 90);
    play_case("history_fault");
  endtask

  // MAIN SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    errors = 0;
    finished = 1'b0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    source_count = 0;
    source_index = 0;
    expected_count = 0;
    expected_index = 0;
    cycle = 0;
    deadline = 100000;

    // Both resets fall before the first clock edge, so every output is judged only after a reset.
    #0.2;
    $display("test %s, clk_core period %0.3f ns", test_name, core_period);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    if (test_name == "reset_both") begin
      fork
        begin
          #(RING_RESET_CYCLES * RING_PERIOD);
          rst_ring_n = 1'b1;
        end
        begin
          #(CORE_RESET_CYCLES * core_period);
          rst_core_n = 1'b1;
        end
      join
    end else begin
      #(2 * CORE_RESET_CYCLES * core_period);
      rst_ring_n = 1'b1;
      #(1.3 * core_period);
      rst_core_n = 1'b1;
    end

    if (test_name == "workload")
      test_workload();
    else if (test_name == "config")
      test_config();
    else if (test_name == "lengths")
      test_lengths();
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "ring")
      test_ring();
    else if (test_name == "reset_core")
      test_reset_core();
    else if (test_name == "reset_ring")
      test_reset_ring();
    else if (test_name == "reset_both")
      test_reset_both();
    else if (test_name == "errors")
      test_errors();
    else if (test_name == "wrap")
      test_wrap();
    else if (test_name == "history_fault")
      test_history_fault();
    else
      fail($sformatf("unknown test %s", test_name));

    if (ring_words < 100)
      fail($sformatf("only %0d ring words were checked", ring_words));
    finish_bench();
  end

endmodule
