// Block sequence properties of the patched output stream, checked at its ports.
module cm_stream_out_seq #(
  parameter bit START_AT_WRAP = 1'b0,
  parameter bit CHECK_FACTS   = 1'b1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  push_count,
  input  logic [31:0] push_bytes,
  input  logic        block_end,
  input  logic [1:0]  end_flags,
  input  logic [31:0] end_bytes_coded,
  input  logic [15:0] end_corrected,
  input  logic [15:0] end_uncorrectable,
  input  logic        m_axis_tready
);

  logic        room;
  logic        block_done;
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        status_q;
  logic [1:0]  status_index_q;
  logic        end_seen_q;
  logic        out_valid_q;
  logic        skid_valid_q;
  logic        skid_user_q;
  logic        skid_last_q;
  logic [31:0] skid_data_q;
  logic        block_done_q;
  logic [15:0] block_seq_q;

  // The ports after m_axis_tready are registers that the script exposes, so the RTL stays as it is.
  cm_stream_out dut (
    .clk               (clk),
    .reset             (reset),
    .push_count        (push_count),
    .push_bytes        (push_bytes),
    .room              (room),
    .block_end         (block_end),
    .end_flags         (end_flags),
    .end_bytes_coded   (end_bytes_coded),
    .end_corrected     (end_corrected),
    .end_uncorrectable (end_uncorrectable),
    .block_done        (block_done),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .status_q          (status_q),
    .status_index_q    (status_index_q),
    .end_seen_q        (end_seen_q),
    .out_valid_q       (out_valid_q),
    .skid_valid_q      (skid_valid_q),
    .skid_user_q       (skid_user_q),
    .skid_last_q       (skid_last_q),
    .skid_data_q       (skid_data_q),
    .block_done_q      (block_done_q),
    .block_seq_q       (block_seq_q)
  );

  // REFERENCE COUNT
  // Status packets whose fourth beat was taken since the reset, and the place of the next
  // beat in its status packet. The registers have no initial value, so that the wrap task
  // can start them anywhere.
  logic        initial_step = 1'b1;
  logic [15:0] sequence_q;
  logic [1:0]  status_beat_q;
  logic        block_open_q;
  logic        wrapped_q;
  logic        take;

  assign take = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_q    <= 16'd0;
      status_beat_q <= 2'd0;
      wrapped_q     <= 1'b0;
    end else if (take) begin
      if (!m_axis_tuser) begin
        status_beat_q <= 2'd0;
      end else begin
        status_beat_q <= status_beat_q + 2'd1;
        if (status_beat_q == 2'd3) begin
          sequence_q <= sequence_q + 16'd1;
          if (sequence_q == 16'hFFFF)
            wrapped_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      block_open_q <= 1'b0;
    else if (block_end)
      block_open_q <= 1'b1;
    else if (block_done)
      block_open_q <= 1'b0;
  end

  // PORT PROPERTIES
  logic beat_zero;
  logic last_ok;
  logic sequence_ok;

  assign beat_zero   = m_axis_tvalid & m_axis_tuser & (status_beat_q == 2'd0);
  assign last_ok     = !(m_axis_tvalid && m_axis_tuser) || m_axis_tlast == (status_beat_q == 2'd3);
  assign sequence_ok = !beat_zero || (m_axis_tdata[31:16] == sequence_q && m_axis_tdata[15:2] == 14'd0);

  // INDUCTION INVARIANTS
  // Facts of every reachable state that make the port properties inductive under unbounded
  // back-pressure. They name registers of the RTL, so they follow its changes.
  logic       out_status;
  logic       skid_status;
  logic [2:0] in_flight;
  logic [2:0] generated;
  logic [8:0] facts;

  assign out_status  = out_valid_q & m_axis_tuser;
  assign skid_status = skid_valid_q & skid_user_q;
  assign in_flight   = 3'(out_status) + 3'(skid_status);
  assign generated   = 3'(status_beat_q) + in_flight;

  assign facts[0] = sequence_q == block_seq_q + 16'(block_done_q);
  assign facts[1] = !skid_valid_q || out_valid_q;
  assign facts[2] = status_beat_q == 2'd0 || !out_valid_q || out_status;
  assign facts[3] = !(out_status && skid_valid_q && !skid_status) || m_axis_tlast;
  assign facts[4] = status_q ? end_seen_q && generated == 3'(status_index_q)
                             : status_index_q == 2'd0 && (in_flight == 3'd0 ? status_beat_q == 2'd0
                                                                              : generated == 3'd4 && !end_seen_q);
  assign facts[5] = !(skid_status && out_status) || (status_beat_q != 2'd3 && skid_last_q == (status_beat_q == 2'd2));
  assign facts[6] = !(skid_status && !out_status) || (status_beat_q == 2'd0 && !skid_last_q);
  assign facts[7] = !(skid_status && !out_status) || (skid_data_q[31:16] == sequence_q && skid_data_q[15:2] == 14'd0);
  assign facts[8] = !(status_q || end_seen_q || in_flight != 3'd0) || (block_open_q && !block_done_q);

  // ENVIRONMENT
  // The engine takes the next header only after the status packet has been sent, so a block
  // never ends while the status of the one before is pending. The real gap is longer than
  // 256 cycles because the memories are cleared in between.
  always_comb begin
    assume (push_count <= 3'd4);
    if (!reset && block_end)
      assume (!block_open_q);
    if (initial_step) begin
      if (START_AT_WRAP)
        assume (!reset && sequence_q == 16'hFFFF && !wrapped_q && last_ok && sequence_ok && &facts);
      else
        assume (reset);
    end
  end

  // CHECKS
  always_comb begin
    if (!initial_step && !reset) begin
      assert (last_ok);
      assert (sequence_ok);
    end
    if (CHECK_FACTS && !initial_step && !reset) begin
      assert (facts[0]);
      assert (facts[1]);
      assert (facts[2]);
      assert (facts[3]);
      assert (facts[4]);
      assert (facts[5]);
      assert (facts[6]);
      assert (facts[7]);
      assert (facts[8]);
    end
  end

  // WRAP TRACE
  always_comb begin
    if (START_AT_WRAP && !reset)
      cover (wrapped_q && beat_zero);
  end

endmodule
