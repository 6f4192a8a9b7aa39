// Match model with the position table, the coded history and the expected bit.
module cm_match_model (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        block_start,
  input  logic        clearing,

  input  logic        stage1,
  input  logic        stage9,
  input  logic        code_bit,
  input  logic [2:0]  pred_bitpos,

  input  logic        boundary1,
  input  logic        boundary2,
  input  logic        boundary3,
  input  logic        boundary4,
  input  logic        boundary_byte,
  input  logic [7:0]  coded_byte,
  input  logic [12:0] byte_position,
  input  logic [5:0]  match_index,

  input  logic [38:0] inject_mask,
  input  logic        inject_armed,
  output logic        inject_taken,

  output logic [11:0] st_m,
  output logic [11:0] cf_m,
  output logic [1:0]  length_bucket,
  output logic [15:0] corrected_count,
  output logic [15:0] uncorrectable_count
);

  logic        clear;
  logic        byte_step1;
  logic        byte_step2;
  logic        byte_step3;
  logic        byte_step4;

  assign clear      = reset | block_start | clearing;
  assign byte_step1 = boundary1 & boundary_byte;
  assign byte_step2 = boundary2 & boundary_byte;
  assign byte_step3 = boundary3 & boundary_byte;
  assign byte_step4 = boundary4 & boundary_byte;

  // POSITION TABLE
  // The entry is read in stage 9 of the byte's last bit, a cycle ahead of
  // its use, and written in the second boundary cycle, when the sequencer
  // has advanced the position to the next byte.
  logic [12:0] entry_position_q [64];
  logic        entry_valid_q [64];
  logic [5:0]  index_q;
  logic [12:0] write_position;
  logic        table_write;
  logic [12:0] lookup_position_q;
  logic        lookup_valid_q;

  assign table_write     = byte_step2;
  assign write_position  = {13{~clear}} & byte_position;

  always_ff @(posedge clk) begin
    if (clear) begin
      index_q           <= 6'd0;
      lookup_position_q <= 13'd0;
      lookup_valid_q    <= 1'b0;
    end else if (stage9 && pred_bitpos == 3'd7) begin
      index_q           <= match_index;
      lookup_position_q <= entry_position_q[match_index];
      lookup_valid_q    <= entry_valid_q[match_index];
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic        gated_clk;
    logic [12:0] position_q;
    logic        valid_q;

    cm_clock_gate u_gate (
      .clk       (clk),
      .enable    (clear | (table_write & (index_q == 6'(i)))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      position_q <= write_position;
      valid_q    <= ~clear;
    end

    assign entry_position_q[i] = position_q;
    assign entry_valid_q[i]    = valid_q;
  end

  // LENGTH AND POINTER
  logic [5:0]  length_q;
  logic [5:0]  length_next;
  logic [12:0] pointer_q;
  logic [12:0] pointer_next;
  logic [7:0]  predicted_q;
  logic        expected;
  logic        use_gather_q;
  logic        decoded_uncorrectable;

  assign expected = predicted_q[~pred_bitpos];

  always_comb begin
    length_next  = length_q;
    pointer_next = pointer_q;
    if (stage9 && length_q != 6'd0 && expected != code_bit) begin
      length_next = 6'd0;
    end
    if (byte_step1) begin
      if (length_q != 6'd0) begin
        length_next  = (length_q == 6'd63) ? 6'd63 : length_q + 6'd1;
        pointer_next = pointer_q + 13'd1;
      end else if (lookup_valid_q) begin
        length_next  = 6'd1;
        pointer_next = lookup_position_q;
      end
    end
    if (byte_step4 && length_q != 6'd0 && !use_gather_q && decoded_uncorrectable) begin
      length_next = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      length_q      <= 6'd0;
      pointer_q     <= 13'd0;
      length_bucket <= 2'd0;
    end else begin
      length_q  <= length_next;
      pointer_q <= pointer_next;
      if (length_next == 6'd0) begin
        length_bucket <= 2'd0;
      end else if (length_next < 6'd8) begin
        length_bucket <= 2'd1;
      end else if (length_next < 6'd16) begin
        length_bucket <= 2'd2;
      end else begin
        length_bucket <= 2'd3;
      end
    end
  end

  // HISTORY ACCESS
  // Controls are registered one cycle ahead: the word write is set up in
  // stage 9 of the byte's last bit, the predicted-word read from the new
  // pointer in the first boundary cycle.
  logic        history_ce_q;
  logic        history_we_q;
  logic [10:0] history_addr_q;
  logic [38:0] history_wdata;
  logic [38:0] history_rdata;
  logic [38:0] encoded_word;
  logic [7:0]  gather_q [3];
  logic [38:0] raw_word_q;
  logic [31:0] decoded_data;
  logic        decoded_corrected;

  always_ff @(posedge clk) begin
    if (clear) begin
      history_ce_q   <= 1'b0;
      history_we_q   <= 1'b0;
      history_addr_q <= 11'd0;
    end else if (stage9 && pred_bitpos == 3'd7) begin
      history_ce_q   <= byte_position[1:0] == 2'd3;
      history_we_q   <= byte_position[1:0] == 2'd3;
      history_addr_q <= byte_position[12:2];
    end else if (byte_step1) begin
      history_ce_q   <= length_next != 6'd0;
      history_we_q   <= 1'b0;
      history_addr_q <= pointer_next[12:2];
    end else begin
      history_ce_q <= 1'b0;
      history_we_q <= 1'b0;
    end
  end

  assign history_wdata = encoded_word ^ (inject_mask & {39{inject_armed}});
  assign inject_taken  = history_we_q & inject_armed;

  cm_sram_2048x39 u_history (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (history_ce_q),
    .we      (history_we_q),
    .addr    (history_addr_q),
    .wdata   (history_wdata),
    .rdata   (history_rdata)
  );

  cm_secded u_secded (
    .encode_data          ({coded_byte, gather_q[2], gather_q[1], gather_q[0]}),
    .encode_word          (encoded_word),
    .decode_word          (raw_word_q),
    .decode_data          (decoded_data),
    .decode_corrected     (decoded_corrected),
    .decode_uncorrectable (decoded_uncorrectable)
  );

  // Lane 3 goes straight into the word write, so only three lanes are kept
  always_ff @(posedge clk) begin
    if (clear) begin
      gather_q[0] <= 8'd0;
      gather_q[1] <= 8'd0;
      gather_q[2] <= 8'd0;
    end else if (byte_step1) begin
      case (byte_position[1:0])
        2'd0:    gather_q[0] <= coded_byte;
        2'd1:    gather_q[1] <= coded_byte;
        2'd2:    gather_q[2] <= coded_byte;
        default: ;
      endcase
    end
  end

  // PREDICTED BYTE
  // Only lanes filled in this pass of the history are served by the
  // gathering register. The read word is registered before it is decoded.
  logic [7:0] gathered_byte;
  logic [7:0] memory_byte;
  logic       memory_read;

  always_ff @(posedge clk) begin
    if (clear) begin
      use_gather_q <= 1'b0;
    end else if (byte_step2) begin
      use_gather_q <= (pointer_q[12:2] == byte_position[12:2]) & (pointer_q[1:0] < byte_position[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (byte_step3) begin
      raw_word_q <= history_rdata;
    end
  end

  // Lane 3 never qualifies, since the pointer lane must be below the position lane
  assign gathered_byte = pointer_q[1] ? gather_q[2] : (pointer_q[0] ? gather_q[1] : gather_q[0]);
  assign memory_byte   = decoded_data[{pointer_q[1:0], 3'd0} +: 8];
  assign memory_read   = byte_step4 & (length_q != 6'd0) & ~use_gather_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      predicted_q <= 8'd0;
    end else if (byte_step4 && length_q != 6'd0) begin
      if (use_gather_q) begin
        predicted_q <= gathered_byte;
      end else if (!decoded_uncorrectable) begin
        predicted_q <= memory_byte;
      end
    end
  end

  // ERROR COUNTS
  // The decode outcome is registered first and counted in the next cycle,
  // so the decode and the 16-bit increment do not share a cycle. The counts
  // are held after the block until the next block starts, for the status.
  logic corrected_event_q;
  logic uncorrectable_event_q;

  always_ff @(posedge clk) begin
    if (reset || block_start) begin
      corrected_event_q     <= 1'b0;
      uncorrectable_event_q <= 1'b0;
    end else begin
      corrected_event_q     <= memory_read & decoded_corrected;
      uncorrectable_event_q <= memory_read & decoded_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || block_start) begin
      corrected_count     <= 16'd0;
      uncorrectable_count <= 16'd0;
    end else begin
      if (corrected_event_q && corrected_count != 16'hFFFF) begin
        corrected_count <= corrected_count + 16'd1;
      end
      if (uncorrectable_event_q && uncorrectable_count != 16'hFFFF) begin
        uncorrectable_count <= uncorrectable_count + 16'd1;
      end
    end
  end

  // MIXER INPUTS
  logic [4:0] scale;

  assign scale = (length_q > 6'd31) ? 5'd31 : length_q[4:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      st_m <= 12'd0;
      cf_m <= 12'd0;
    end else if (stage1) begin
      if (length_q == 6'd0) begin
        st_m <= 12'd0;
        cf_m <= 12'd0;
      end else if (expected) begin
        st_m <= {1'b0, scale, 6'd0};
        cf_m <= 12'd512;
      end else begin
        st_m <= -{1'b0, scale, 6'd0};
        cf_m <= -12'd512;
      end
    end
  end

endmodule
