// Output stream master with byte buffer, beat packing and status packet.
module cm_stream_out (
  input  logic        clk,
  input  logic        reset,

  input  logic [2:0]  push_count,
  input  logic [31:0] push_bytes,
  output logic        room,

  input  logic        block_end,
  input  logic [1:0]  end_flags,
  input  logic [31:0] end_bytes_coded,
  input  logic [15:0] end_corrected,
  input  logic [15:0] end_uncorrectable,
  output logic        block_done,

  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // BYTE BUFFER
  // Sixteen bytes in four words. Reads always take a whole word, and both
  // pointers return to zero after the last beat of a packet, so the read side
  // needs only a word select.
  logic [7:0]  buffer_q [16];
  logic [3:0]  write_pointer_q;
  logic [1:0]  read_word_q;
  logic [4:0]  count_q;                    // bytes held, 0 to 16
  logic [4:0]  count_next;
  logic        end_seen_q;
  logic        room_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < push_count) begin
        buffer_q[4'(write_pointer_q + 4'(k))] <= push_bytes[8 * k +: 8];
      end
    end
  end

  // PACKET SEQUENCE
  logic        status_q;                   // the status beats are being sent
  logic [1:0]  status_index_q;
  logic        data_ready;
  logic        data_last;
  logic        empty_packet;
  logic        transfer;
  logic        transfer_data;
  logic        transfer_status;
  logic        skid_valid_q;
  logic [31:0] packet_bytes_q;

  assign data_ready      = ~status_q & ((count_q > 5'd4) | (end_seen_q & (count_q != 5'd0)));
  assign data_last       = end_seen_q & (count_q <= 5'd4);
  assign empty_packet    = ~status_q & end_seen_q & (count_q == 5'd0);
  assign transfer_data   = data_ready & ~skid_valid_q;
  assign transfer_status = status_q & ~skid_valid_q;
  assign transfer        = transfer_data | transfer_status;

  always_comb begin
    if (transfer_data && data_last) begin
      count_next = 5'd0;
    end else if (transfer_data) begin
      count_next = count_q + 5'(push_count) - 5'd4;
    end else begin
      count_next = count_q + 5'(push_count);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 4'd0;
      read_word_q     <= 2'd0;
      count_q         <= 5'd0;
      room_q          <= 1'b0;
    end else begin
      count_q <= count_next;
      // The next frame is started in stage 9 of the current one, before the
      // current bit's bytes arrive here, so room covers two bits and the flush byte.
      room_q  <= count_next <= 5'd7;
      if (transfer_data && data_last) begin
        write_pointer_q <= 4'd0;
        read_word_q     <= 2'd0;
      end else begin
        write_pointer_q <= write_pointer_q + 4'(push_count);
        if (transfer_data) begin
          read_word_q <= read_word_q + 2'd1;
        end
      end
    end
  end

  assign room = room_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_q       <= 1'b0;
      status_index_q <= 2'd0;
      end_seen_q     <= 1'b0;
      packet_bytes_q <= '0;
    end else if (transfer_status && status_index_q == 2'd3) begin
      status_q       <= 1'b0;
      status_index_q <= 2'd0;
      end_seen_q     <= 1'b0;
      packet_bytes_q <= '0;
    end else begin
      packet_bytes_q <= packet_bytes_q + 32'(push_count);
      if (block_end) begin
        end_seen_q <= 1'b1;
      end
      if ((transfer_data && data_last) || empty_packet) begin
        status_q <= 1'b1;
      end
      if (transfer_status) begin
        status_index_q <= status_index_q + 2'd1;
      end
    end
  end

  // NEXT BEAT
  logic [31:0] next_data;
  logic [3:0]  next_keep;
  logic        next_user;
  logic        next_last;
  logic [31:0] status_word;
  logic [3:0]  last_keep;

  always_comb begin
    case (status_index_q)
      2'd0:    status_word = {30'd0, end_flags};
      2'd1:    status_word = end_bytes_coded;
      2'd2:    status_word = packet_bytes_q;
      default: status_word = {end_uncorrectable, end_corrected};
    endcase
  end

  assign last_keep = 4'hF >> (3'd4 - count_q[2:0]);

  always_comb begin
    if (status_q) begin
      next_data = status_word;
      next_keep = 4'hF;
      next_user = 1'b1;
      next_last = status_index_q == 2'd3;
    end else begin
      next_keep = data_last ? last_keep : 4'hF;
      // Unused bytes of the last beat go out as zero
      next_data[7:0]   = next_keep[0] ? buffer_q[{read_word_q, 2'd0}] : 8'd0;
      next_data[15:8]  = next_keep[1] ? buffer_q[{read_word_q, 2'd1}] : 8'd0;
      next_data[23:16] = next_keep[2] ? buffer_q[{read_word_q, 2'd2}] : 8'd0;
      next_data[31:24] = next_keep[3] ? buffer_q[{read_word_q, 2'd3}] : 8'd0;
      next_user = 1'b0;
      next_last = data_last;
    end
  end

  // OUTPUT REGISTER AND SKID
  // The buffer moves a beat only into an empty skid register, so the
  // m_axis_tready input steers the two registers and reaches no pointer.
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic [3:0]  out_keep_q;
  logic        out_user_q;
  logic        out_last_q;
  logic [31:0] skid_data_q;
  logic [3:0]  skid_keep_q;
  logic        skid_user_q;
  logic        skid_last_q;
  logic        advance;
  logic        take;
  logic        block_done_q;

  assign advance = ~out_valid_q | m_axis_tready;
  assign take    = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q  <= 1'b0;
      out_keep_q   <= 4'd0;
      out_user_q   <= 1'b0;
      out_last_q   <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (advance && skid_valid_q) begin
      out_valid_q  <= 1'b1;
      out_data_q   <= skid_data_q;
      out_keep_q   <= skid_keep_q;
      out_user_q   <= skid_user_q;
      out_last_q   <= skid_last_q;
      skid_valid_q <= 1'b0;
    end else if (advance) begin
      out_valid_q <= transfer;
      if (transfer) begin
        out_data_q <= next_data;
        out_keep_q <= next_keep;
        out_user_q <= next_user;
        out_last_q <= next_last;
      end
    end else if (transfer) begin
      skid_valid_q <= 1'b1;
      skid_data_q  <= next_data;
      skid_keep_q  <= next_keep;
      skid_user_q  <= next_user;
      skid_last_q  <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_done_q <= 1'b0;
    end else begin
      block_done_q <= take & out_user_q & out_last_q;
    end
  end

  assign block_done    = block_done_q;
  assign m_axis_tdata  = out_data_q;
  assign m_axis_tkeep  = out_keep_q;
  assign m_axis_tuser  = out_user_q;
  assign m_axis_tlast  = out_last_q;
  assign m_axis_tvalid = out_valid_q & ~reset;

endmodule
