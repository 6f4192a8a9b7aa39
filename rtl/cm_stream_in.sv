// Input stream slave with header decode, configuration registers and byte buffer.
module cm_stream_in (
  input  logic        clk,
  input  logic        reset,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        memories_clear,
  input  logic        block_done,
  output logic        block_start,

  output logic [31:0] cfg_seed2,
  output logic [31:0] cfg_seed3,
  output logic [31:0] cfg_seed4,
  output logic [3:0]  cfg_mixer_rate,
  output logic [3:0]  cfg_sm_limit,
  output logic [3:0]  cfg_apm_rate,
  output logic [15:0] cfg_length_m1,
  output logic [38:0] cfg_inject_mask,
  output logic        cfg_inject_armed,
  input  logic        inject_taken,

  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        byte_end,
  output logic [1:0]  byte_flags,
  input  logic        byte_ready
);

  localparam logic [7:0] TYPE_CONFIG = 8'hC1;
  localparam logic [7:0] TYPE_DATA   = 8'hD1;

  // BEAT REGISTER
  logic        ready_q;
  logic        take;
  logic        expect_header_q;            // next beat taken starts a packet
  logic        beat_valid_q;
  logic        beat_first_q;
  logic        beat_last_q;
  logic [63:0] beat_data_q;
  logic [7:0]  beat_keep_q;

  assign s_axis_tready = ready_q & ~reset;
  assign take          = s_axis_tvalid & s_axis_tready;

  // The port inputs go straight into flops. Decode waits for the next cycle.
  always_ff @(posedge clk) begin
    if (take) begin
      beat_data_q  <= s_axis_tdata;
      beat_keep_q  <= s_axis_tkeep;
      beat_last_q  <= s_axis_tlast;
      beat_first_q <= expect_header_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q    <= 1'b0;
      expect_header_q <= 1'b1;
    end else begin
      beat_valid_q <= take;
      if (take) begin
        expect_header_q <= s_axis_tlast;
      end
    end
  end

  // DECODE
  logic       beat_header;
  logic       beat_body;
  logic       type_data;
  logic       type_config;
  logic       data_header;
  logic       data_body;
  logic       config_body;
  logic       data_mode_q;
  logic       config_mode_q;
  logic [1:0] config_index_q;              // next configuration beat, 0 once past the third

  assign beat_header = beat_valid_q & beat_first_q;
  assign beat_body   = beat_valid_q & ~beat_first_q;
  assign type_data   = beat_data_q[7:0] == TYPE_DATA;
  assign type_config = beat_data_q[7:0] == TYPE_CONFIG;
  assign data_header = beat_header & type_data;
  assign data_body   = beat_body & data_mode_q;
  assign config_body = beat_body & config_mode_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_mode_q    <= 1'b0;
      config_mode_q  <= 1'b0;
      config_index_q <= 2'd0;
    end else if (beat_header) begin
      data_mode_q    <= type_data;
      config_mode_q  <= type_config;
      config_index_q <= 2'd1;
    end else if (config_body && config_index_q != 2'd0) begin
      config_index_q <= config_index_q + 2'd1;
    end
  end

  // BLOCK LENGTH
  logic [3:0]  keep_count;
  logic [3:0]  beat_count;
  logic [16:0] remaining_q;                // bytes still to take into the block
  logic        remaining_covers;
  logic        remaining_after;
  logic [3:0]  stored_count;
  logic        length_done_q;
  logic        overlong_q;
  logic        overlong_any;

  // Valid bytes are contiguous from byte 0, so the highest kept byte gives the count
  always_comb begin
    keep_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (beat_keep_q[i]) begin
        keep_count = 4'(i + 1);
      end
    end
  end

  assign beat_count       = beat_last_q ? keep_count : 4'd8;
  assign remaining_covers = (|remaining_q[16:4]) | (remaining_q[3:0] >= beat_count);
  assign remaining_after  = (|remaining_q[16:4]) | (remaining_q[3:0] > beat_count);
  assign stored_count     = remaining_covers ? beat_count : remaining_q[3:0];
  assign overlong_any     = overlong_q | ~remaining_covers;

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining_q   <= '0;
      length_done_q <= 1'b0;
      overlong_q    <= 1'b0;
    end else if (data_header) begin
      remaining_q   <= {1'b0, cfg_length_m1} + 17'd1;
      length_done_q <= 1'b0;
      overlong_q    <= 1'b0;
    end else if (data_body) begin
      remaining_q   <= remaining_q - 17'(stored_count);
      length_done_q <= length_done_q | ~remaining_after;
      overlong_q    <= overlong_any;
    end
  end

  // BLOCK CONTROL
  logic block_open_q;
  logic block_open_next;
  logic block_start_q;

  assign block_open_next = data_header | (block_open_q & ~block_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      block_open_q  <= 1'b0;
      block_start_q <= 1'b0;
    end else begin
      block_open_q  <= block_open_next;
      block_start_q <= data_header;
    end
  end

  assign block_start = block_start_q;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_seed2      <= 32'h3C6E_F372;
      cfg_seed3      <= 32'hA54F_F53A;
      cfg_seed4      <= 32'h510E_527F;
      cfg_mixer_rate <= 4'd6;
      cfg_sm_limit   <= 4'd7;
      cfg_apm_rate   <= 4'd7;
      cfg_length_m1  <= 16'hFFFF;
    end else if (config_body && config_index_q == 2'd1) begin
      cfg_seed2 <= beat_data_q[31:0];
      cfg_seed3 <= beat_data_q[63:32];
    end else if (config_body && config_index_q == 2'd2) begin
      cfg_seed4      <= beat_data_q[31:0];
      cfg_mixer_rate <= beat_data_q[35:32];
      cfg_sm_limit   <= beat_data_q[39:36];
      cfg_apm_rate   <= beat_data_q[43:40];
      cfg_length_m1  <= beat_data_q[59:44];
    end
  end

  // A new mask wins over the disarm of the old one in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_inject_mask  <= '0;
      cfg_inject_armed <= 1'b0;
    end else if (config_body && config_index_q == 2'd3) begin
      cfg_inject_mask  <= beat_data_q[38:0];
      cfg_inject_armed <= |beat_data_q[38:0];
    end else if (inject_taken) begin
      cfg_inject_armed <= 1'b0;
    end
  end

  // BYTE BUFFER
  // Two slots of one beat each. Slot 0 is the head and shifts down by a byte
  // on every pop, so the byte outputs come straight from flops.
  logic        slot0_valid_q;
  logic [3:0]  slot0_count_q;
  logic [63:0] slot0_data_q;
  logic        slot1_valid_q;
  logic [3:0]  slot1_count_q;
  logic [63:0] slot1_data_q;
  logic        slot_push;
  logic        byte_pop;
  logic        end_pop;
  logic        slot0_free;
  logic        slot_move;
  logic        push_to_slot0;
  logic        push_to_slot1;

  assign slot_push     = data_body & (stored_count != 4'd0);
  assign byte_pop      = byte_ready & slot0_valid_q;
  assign end_pop       = byte_ready & byte_end;
  assign slot0_free    = ~slot0_valid_q | (byte_pop & (slot0_count_q == 4'd1));
  assign slot_move     = slot0_free & slot1_valid_q;
  assign push_to_slot0 = slot_push & slot0_free & ~slot1_valid_q;
  assign push_to_slot1 = slot_push & ~push_to_slot0;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot0_valid_q <= 1'b0;
    end else if (slot_move) begin
      slot0_valid_q <= 1'b1;
      slot0_count_q <= slot1_count_q;
      slot0_data_q  <= slot1_data_q;
    end else if (push_to_slot0) begin
      slot0_valid_q <= 1'b1;
      slot0_count_q <= stored_count;
      slot0_data_q  <= beat_data_q;
    end else if (slot0_free) begin
      slot0_valid_q <= 1'b0;
    end else if (byte_pop) begin
      slot0_count_q <= slot0_count_q - 4'd1;
      slot0_data_q  <= {8'd0, slot0_data_q[63:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot1_valid_q <= 1'b0;
    end else if (push_to_slot1) begin
      slot1_valid_q <= 1'b1;
      slot1_count_q <= stored_count;
      slot1_data_q  <= beat_data_q;
    end else if (slot_move) begin
      slot1_valid_q <= 1'b0;
    end
  end

  // END MARKER
  // Pushed with the last beat of a data packet and shown once both slots are
  // empty. A header-only packet ends before any byte, so it is short.
  logic       end_push;
  logic       end_q;
  logic [1:0] end_flags_q;                 // {overlong, short}

  assign end_push = beat_last_q & (data_header | data_body);

  always_ff @(posedge clk) begin
    if (reset) begin
      end_q       <= 1'b0;
      end_flags_q <= 2'd0;
    end else if (end_push) begin
      end_q       <= 1'b1;
      end_flags_q <= data_header ? 2'b01 : {overlong_any, remaining_after};
    end else if (end_pop) begin
      end_q <= 1'b0;
    end
  end

  assign byte_valid = slot0_valid_q | end_q;
  assign byte_data  = slot0_data_q[7:0];
  assign byte_end   = end_q & ~slot0_valid_q;
  assign byte_flags = end_flags_q;

  // READY
  // Registered one cycle ahead. A header takes a bubble behind it while it is
  // decoded. A stored data beat needs a free slot two cycles on, counted
  // without the pops of the sequencer.
  logic       header_ok;
  logic       body_ok;
  logic       data_mode_next;
  logic       length_done_next;
  logic [2:0] slots_claimed;
  logic       ready_next;

  assign header_ok        = ~block_open_next & memories_clear & ~block_start_q;
  assign data_mode_next   = beat_header ? type_data : data_mode_q;
  assign length_done_next = ~data_header & (length_done_q | (data_body & ~remaining_after));
  assign slots_claimed    = 3'(slot0_valid_q) + 3'(slot1_valid_q) + 3'(slot_push) + 3'(take);
  assign body_ok          = ~data_mode_next | length_done_next | (slots_claimed <= 3'd1);

  always_comb begin
    if (take && expect_header_q) begin
      ready_next = 1'b0;
    end else if (take ? s_axis_tlast : expect_header_q) begin
      ready_next = header_ok;
    end else begin
      ready_next = body_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

endmodule
