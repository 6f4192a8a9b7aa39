// Bit, nibble and byte schedule of the engine with block start, block end and memory clearing.
module cm_sequencer (
  input  logic        clk,
  input  logic        reset,

  input  logic        block_start,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        byte_end,
  input  logic [1:0]  byte_flags,
  output logic        byte_ready,
  output logic        memories_clear,

  input  logic        room,
  output logic        block_end,
  output logic [1:0]  end_flags,
  output logic [31:0] end_bytes_coded,

  input  logic        hash_ready,
  output logic        hash_start,

  output logic        clearing,
  output logic [7:0]  clear_addr,
  output logic        flush,

  output logic        stage1,
  output logic        stage2,
  output logic        stage3,
  output logic        stage4,
  output logic        stage5,
  output logic        stage6,
  output logic        stage7,
  output logic        stage8,
  output logic        stage9,
  output logic        update_valid,
  output logic        bit_y,
  output logic        code_bit,
  output logic [2:0]  pred_bitpos,
  output logic [7:0]  pred_c1,

  output logic        boundary1,
  output logic        boundary2,
  output logic        boundary3,
  output logic        boundary4,
  output logic        boundary_byte,
  output logic        boundary_first,
  output logic [23:0] context_bytes,
  output logic [7:0]  coded_byte,
  output logic [16:0] byte_position
);

  typedef enum logic [2:0] {
    PHASE_CLEAR,
    PHASE_IDLE,
    PHASE_PREPARE,
    PHASE_RUN,
    PHASE_FLUSH
  } phase_t;

  phase_t      phase_q;
  logic        clearing_q;
  logic [7:0]  clear_addr_q;
  logic        memories_clear_q;
  logic [9:1]  stage_q;
  logic [4:1]  boundary_q;
  logic        boundary_byte_q;
  logic        boundary_first_q;
  logic        hash_start_q;
  logic        byte_ready_q;
  logic        flush_q;
  logic        block_end_q;
  logic [1:0]  flush_count_q;
  logic [1:0]  end_flags_q;

  logic [2:0]  bitpos_q;                   // next bit to code
  logic [2:0]  pred_bitpos_q;
  logic        code_bit_q;
  logic        bit_y_q;
  logic        update_valid_q;
  logic        first_frame_q;
  logic [7:0]  pred_c1_q;
  logic [7:0]  coded_byte_q;
  logic [23:0] context_q;
  logic [16:0] position_q;

  // FRAME START DECISION
  // A frame may follow stage 9 or the last boundary cycle directly. The
  // head of the byte buffer is the byte of the next bit, or the end marker
  // once every byte of the block has been popped.
  logic running;
  logic boundary_next;
  logic decide;
  logic head_byte;
  logic head_end;
  logic frame_start;
  logic block_finish;

  assign running       = (|stage_q[8:1]) | (|boundary_q[3:1]);
  assign boundary_next = stage_q[9] & (pred_bitpos_q[1:0] == 2'd3);
  assign decide        = (phase_q == PHASE_RUN) & ~running & ~boundary_next;
  assign head_byte     = byte_valid & ~byte_end;
  assign head_end      = byte_valid & byte_end;
  assign frame_start   = decide & head_byte & room;
  assign block_finish  = decide & head_end;

  // PHASES
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q          <= PHASE_CLEAR;
      clearing_q       <= 1'b0;
      clear_addr_q     <= 8'd0;
      memories_clear_q <= 1'b0;
      hash_start_q     <= 1'b0;
      flush_q          <= 1'b0;
      block_end_q      <= 1'b0;
      flush_count_q    <= 2'd0;
    end else begin
      hash_start_q <= 1'b0;
      flush_q      <= 1'b0;
      block_end_q  <= 1'b0;

      case (phase_q)
        // No memory is written while the reset is asserted, so the clear
        // starts in the first cycle after it.
        PHASE_CLEAR: begin
          clearing_q <= 1'b1;
          if (clearing_q) begin
            clear_addr_q <= clear_addr_q + 8'd1;
          end
          if (clearing_q && clear_addr_q == 8'hFF) begin
            clearing_q       <= 1'b0;
            memories_clear_q <= 1'b1;
            phase_q          <= PHASE_IDLE;
          end
        end

        PHASE_IDLE: begin
          if (block_start) begin
            memories_clear_q <= 1'b0;
            hash_start_q     <= 1'b1;
            phase_q          <= PHASE_PREPARE;
          end
        end

        // The hash of the empty context is multiplied before the first lookup
        PHASE_PREPARE: begin
          if (!hash_start_q && hash_ready) begin
            phase_q <= PHASE_RUN;
          end
        end

        PHASE_RUN: begin
          if (boundary_q[1] && boundary_byte_q) begin
            hash_start_q <= 1'b1;
          end
          if (block_finish) begin
            flush_q       <= 1'b1;
            flush_count_q <= 2'd0;
            phase_q       <= PHASE_FLUSH;
          end
        end

        // The coder pushes the flush byte in the cycle after flush or the one
        // after that, so the block end is given two cycles later.
        PHASE_FLUSH: begin
          flush_count_q <= flush_count_q + 2'd1;
          if (flush_count_q == 2'd1) begin
            block_end_q <= 1'b1;
          end
          if (flush_count_q == 2'd2) begin
            clearing_q   <= 1'b1;
            clear_addr_q <= 8'd0;
            phase_q      <= PHASE_CLEAR;
          end
        end

        default: begin
          phase_q <= PHASE_CLEAR;
        end
      endcase
    end
  end

  // STAGE AND BOUNDARY STROBES
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_q          <= '0;
      boundary_q       <= '0;
      boundary_byte_q  <= 1'b0;
      boundary_first_q <= 1'b0;
      byte_ready_q     <= 1'b0;
    end else begin
      stage_q[1]    <= frame_start;
      stage_q[9:2]  <= stage_q[8:1];
      boundary_q[1] <= boundary_next | ((phase_q == PHASE_PREPARE) & ~hash_start_q & hash_ready);
      boundary_q[4:2] <= boundary_q[3:1];

      if (boundary_next) begin
        boundary_byte_q  <= pred_bitpos_q[2];
        boundary_first_q <= 1'b0;
      end else if (phase_q == PHASE_PREPARE) begin
        boundary_byte_q  <= 1'b0;
        boundary_first_q <= 1'b1;
      end

      // Pops fall in stage 9 of the byte's last bit and in the cycle after
      // the end marker is seen.
      byte_ready_q <= (stage_q[8] & (pred_bitpos_q == 3'd7)) | block_finish;
    end
  end

  // FRAME VALUES
  always_ff @(posedge clk) begin
    if (reset) begin
      bitpos_q       <= 3'd0;
      pred_bitpos_q  <= 3'd0;
      code_bit_q     <= 1'b0;
      bit_y_q        <= 1'b0;
      update_valid_q <= 1'b0;
      first_frame_q  <= 1'b0;
      pred_c1_q      <= 8'd0;
      coded_byte_q   <= 8'd0;
      context_q      <= 24'd0;
      position_q     <= 17'd0;
      end_flags_q    <= 2'd0;
    end else begin
      if (phase_q == PHASE_IDLE && block_start) begin
        bitpos_q      <= 3'd0;
        first_frame_q <= 1'b1;
        coded_byte_q  <= 8'd0;
        context_q     <= 24'd0;
        position_q    <= 17'd0;
        end_flags_q   <= 2'd0;
      end

      if (frame_start) begin
        bitpos_q       <= bitpos_q + 3'd1;
        pred_bitpos_q  <= bitpos_q;
        code_bit_q     <= byte_data[~bitpos_q];
        bit_y_q        <= code_bit_q;
        update_valid_q <= ~first_frame_q;
        first_frame_q  <= 1'b0;
        pred_c1_q      <= context_q[7:0];
        if (bitpos_q == 3'd0) begin
          coded_byte_q <= byte_data;
        end
      end

      if (boundary_q[1] && boundary_byte_q) begin
        context_q  <= {context_q[15:0], coded_byte_q};
        position_q <= position_q + 17'd1;
      end

      if (block_finish) begin
        end_flags_q <= byte_flags;
      end
    end
  end

  // OUTPUTS
  assign byte_ready      = byte_ready_q;
  assign memories_clear  = memories_clear_q;
  assign block_end       = block_end_q;
  assign end_flags       = end_flags_q;
  assign end_bytes_coded = {15'd0, position_q};
  assign hash_start      = hash_start_q;
  assign clearing        = clearing_q;
  assign clear_addr      = clear_addr_q;
  assign flush           = flush_q;

  assign stage1 = stage_q[1];
  assign stage2 = stage_q[2];
  assign stage3 = stage_q[3];
  assign stage4 = stage_q[4];
  assign stage5 = stage_q[5];
  assign stage6 = stage_q[6];
  assign stage7 = stage_q[7];
  assign stage8 = stage_q[8];
  assign stage9 = stage_q[9];

  assign update_valid = update_valid_q;
  assign bit_y        = bit_y_q;
  assign code_bit     = code_bit_q;
  assign pred_bitpos  = pred_bitpos_q;
  assign pred_c1      = pred_c1_q;

  assign boundary1      = boundary_q[1];
  assign boundary2      = boundary_q[2];
  assign boundary3      = boundary_q[3];
  assign boundary4      = boundary_q[4];
  assign boundary_byte  = boundary_byte_q;
  assign boundary_first = boundary_first_q;
  assign context_bytes  = context_q;
  assign coded_byte     = coded_byte_q;
  assign byte_position  = position_q;

endmodule
