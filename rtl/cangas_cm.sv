// Context-mixing compression engine with its streams, memories and pass-through ring.
module cangas_cm #(
  parameter int MIXER_INPUTS = 8
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [31:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tkeep,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [287:0] ring_in,
  output logic [287:0] ring_out,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,            // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  // RESETS
  logic core_reset;
  logic ring_reset;

  cm_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_core_reset_sync (
    .clk         (clk_core),
    .reset_n_raw (rst_core_n),
    .reset       (core_reset)
  );

  cm_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_ring_reset_sync (
    .clk         (clk_ring),
    .reset_n_raw (rst_ring_n),
    .reset       (ring_reset)
  );

  // RING
  cm_ring_pipe u_ring (
    .clk      (clk_ring),
    .reset    (ring_reset),
    .ring_in  (ring_in),
    .ring_out (ring_out)
  );

  // Chains are stitched after synthesis
  assign scan_out = 10'd0;

  // INPUT STREAM
  logic        memories_clear;
  logic        block_done;
  logic        block_start;
  logic [31:0] cfg_seed2;
  logic [31:0] cfg_seed3;
  logic [31:0] cfg_seed4;
  logic [3:0]  cfg_mixer_rate;
  logic [3:0]  cfg_sm_limit;
  logic [3:0]  cfg_apm_rate;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] cfg_length_m1;              // read inside the input stream only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [38:0] cfg_inject_mask;
  logic        cfg_inject_armed;
  logic        inject_taken;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_end;
  logic [1:0]  byte_flags;
  logic        byte_ready;

  cm_stream_in u_stream_in (
    .clk              (clk_core),
    .reset            (core_reset),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .memories_clear   (memories_clear),
    .block_done       (block_done),
    .block_start      (block_start),
    .cfg_seed2        (cfg_seed2),
    .cfg_seed3        (cfg_seed3),
    .cfg_seed4        (cfg_seed4),
    .cfg_mixer_rate   (cfg_mixer_rate),
    .cfg_sm_limit     (cfg_sm_limit),
    .cfg_apm_rate     (cfg_apm_rate),
    .cfg_length_m1    (cfg_length_m1),
    .cfg_inject_mask  (cfg_inject_mask),
    .cfg_inject_armed (cfg_inject_armed),
    .inject_taken     (inject_taken),
    .byte_valid       (byte_valid),
    .byte_data        (byte_data),
    .byte_end         (byte_end),
    .byte_flags       (byte_flags),
    .byte_ready       (byte_ready)
  );

  // SEQUENCER
  logic        room;
  logic        block_end;
  logic [1:0]  end_flags;
  logic [31:0] end_bytes_coded;
  logic        hash_ready;
  logic        hash_start;
  logic        clearing;
  logic [7:0]  clear_addr;
  logic        flush;
  logic        stage1;
  logic        stage2;
  logic        stage3;
  logic        stage4;
  logic        stage5;
  logic        stage6;
  logic        stage7;
  logic        stage8;
  logic        stage9;
  logic        update_valid;
  logic        bit_y;
  logic        code_bit;
  logic [2:0]  pred_bitpos;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  pred_c1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        boundary1;
  logic        boundary2;
  logic        boundary3;
  logic        boundary4;
  logic        boundary_byte;
  logic        boundary_first;
  logic [23:0] context_bytes;
  logic [7:0]  coded_byte;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] byte_position;              // the match model keeps positions modulo 8192
  /* verilator lint_on UNUSEDSIGNAL */

  cm_sequencer u_sequencer (
    .clk             (clk_core),
    .reset           (core_reset),
    .block_start     (block_start),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .byte_end        (byte_end),
    .byte_flags      (byte_flags),
    .byte_ready      (byte_ready),
    .memories_clear  (memories_clear),
    .room            (room),
    .block_end       (block_end),
    .end_flags       (end_flags),
    .end_bytes_coded (end_bytes_coded),
    .hash_ready      (hash_ready),
    .hash_start      (hash_start),
    .clearing        (clearing),
    .clear_addr      (clear_addr),
    .flush           (flush),
    .stage1          (stage1),
    .stage2          (stage2),
    .stage3          (stage3),
    .stage4          (stage4),
    .stage5          (stage5),
    .stage6          (stage6),
    .stage7          (stage7),
    .stage8          (stage8),
    .stage9          (stage9),
    .update_valid    (update_valid),
    .bit_y           (bit_y),
    .code_bit        (code_bit),
    .pred_bitpos     (pred_bitpos),
    .pred_c1         (pred_c1),
    .boundary1       (boundary1),
    .boundary2       (boundary2),
    .boundary3       (boundary3),
    .boundary4       (boundary4),
    .boundary_byte   (boundary_byte),
    .boundary_first  (boundary_first),
    .context_bytes   (context_bytes),
    .coded_byte      (coded_byte),
    .byte_position   (byte_position)
  );

  // HASHES
  logic [15:0] lookup2;
  logic [15:0] lookup3;
  logic [15:0] lookup4;
  logic [5:0]  match_index;

  cm_hash u_hash (
    .clk            (clk_core),
    .reset          (core_reset),
    .start          (hash_start),
    .context_bytes  (context_bytes),
    .coded_byte     (coded_byte),
    .seed2          (cfg_seed2),
    .seed3          (cfg_seed3),
    .seed4          (cfg_seed4),
    .ready          (hash_ready),
    .boundary1      (boundary1),
    .boundary_byte  (boundary_byte),
    .boundary_first (boundary_first),
    .lookup2        (lookup2),
    .lookup3        (lookup3),
    .lookup4        (lookup4),
    .match_index    (match_index)
  );

  // CONTEXT MODELS
  logic [7:0] read_state2;
  logic [7:0] read_state3;
  logic [7:0] read_state4;

  cm_context_model u_ctx2 (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .block_start    (block_start),
    .clearing       (clearing),
    .clear_addr     (clear_addr),
    .stage9         (stage9),
    .code_bit       (code_bit),
    .nibble_bitpos  (pred_bitpos[1:0]),
    .boundary1      (boundary1),
    .boundary2      (boundary2),
    .boundary3      (boundary3),
    .boundary4      (boundary4),
    .boundary_first (boundary_first),
    .lookup         (lookup2),
    .read_state     (read_state2)
  );

  cm_context_model u_ctx3 (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .block_start    (block_start),
    .clearing       (clearing),
    .clear_addr     (clear_addr),
    .stage9         (stage9),
    .code_bit       (code_bit),
    .nibble_bitpos  (pred_bitpos[1:0]),
    .boundary1      (boundary1),
    .boundary2      (boundary2),
    .boundary3      (boundary3),
    .boundary4      (boundary4),
    .boundary_first (boundary_first),
    .lookup         (lookup3),
    .read_state     (read_state3)
  );

  cm_context_model u_ctx4 (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .block_start    (block_start),
    .clearing       (clearing),
    .clear_addr     (clear_addr),
    .stage9         (stage9),
    .code_bit       (code_bit),
    .nibble_bitpos  (pred_bitpos[1:0]),
    .boundary1      (boundary1),
    .boundary2      (boundary2),
    .boundary3      (boundary3),
    .boundary4      (boundary4),
    .boundary_first (boundary_first),
    .lookup         (lookup4),
    .read_state     (read_state4)
  );

  // STATE MAPS AND STRETCH
  logic [11:0] p2;
  logic [11:0] p3;
  logic [11:0] p4;
  logic [11:0] st2;
  logic [11:0] st3;
  logic [11:0] st4;

  cm_state_map u_sm2 (
    .clk          (clk_core),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .clearing     (clearing),
    .clear_addr   (clear_addr),
    .stage1       (stage1),
    .stage2       (stage2),
    .stage3       (stage3),
    .stage4       (stage4),
    .update_valid (update_valid),
    .bit_y        (bit_y),
    .cfg_sm_limit (cfg_sm_limit),
    .read_state   (read_state2),
    .p12          (p2)
  );

  cm_state_map u_sm3 (
    .clk          (clk_core),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .clearing     (clearing),
    .clear_addr   (clear_addr),
    .stage1       (stage1),
    .stage2       (stage2),
    .stage3       (stage3),
    .stage4       (stage4),
    .update_valid (update_valid),
    .bit_y        (bit_y),
    .cfg_sm_limit (cfg_sm_limit),
    .read_state   (read_state3),
    .p12          (p3)
  );

  cm_state_map u_sm4 (
    .clk          (clk_core),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .clearing     (clearing),
    .clear_addr   (clear_addr),
    .stage1       (stage1),
    .stage2       (stage2),
    .stage3       (stage3),
    .stage4       (stage4),
    .update_valid (update_valid),
    .bit_y        (bit_y),
    .cfg_sm_limit (cfg_sm_limit),
    .read_state   (read_state4),
    .p12          (p4)
  );

  cm_stretch u_stretch2 (
    .p  (p2),
    .st (st2)
  );

  cm_stretch u_stretch3 (
    .p  (p3),
    .st (st3)
  );

  cm_stretch u_stretch4 (
    .p  (p4),
    .st (st4)
  );

  // MATCH MODEL
  logic [11:0] st_m;
  logic [11:0] cf_m;
  logic [1:0]  length_bucket;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;

  cm_match_model u_match (
    .clk                 (clk_core),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .block_start         (block_start),
    .clearing            (clearing),
    .stage1              (stage1),
    .stage9              (stage9),
    .code_bit            (code_bit),
    .pred_bitpos         (pred_bitpos),
    .boundary1           (boundary1),
    .boundary2           (boundary2),
    .boundary3           (boundary3),
    .boundary4           (boundary4),
    .boundary_byte       (boundary_byte),
    .coded_byte          (coded_byte),
    .byte_position       (byte_position[12:0]),
    .match_index         (match_index),
    .inject_mask         (cfg_inject_mask),
    .inject_armed        (cfg_inject_armed),
    .inject_taken        (inject_taken),
    .st_m                (st_m),
    .cf_m                (cf_m),
    .length_bucket       (length_bucket),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count)
  );

  // MIXER
  logic [11:0] mix;
  logic [11:0] p_mix;

  cm_mixer #(
    .MIXER_INPUTS (MIXER_INPUTS)
  ) u_mixer (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .clearing       (clearing),
    .clear_addr     (clear_addr),
    .stage1         (stage1),
    .stage2         (stage2),
    .stage3         (stage3),
    .stage4         (stage4),
    .stage5         (stage5),
    .stage6         (stage6),
    .stage7         (stage7),
    .update_valid   (update_valid),
    .bit_y          (bit_y),
    .cfg_mixer_rate (cfg_mixer_rate),
    .weight_set     ({length_bucket, pred_c1[7:2]}),
    .st2            (st2),
    .st3            (st3),
    .st4            (st4),
    .p2             (p2),
    .p3             (p3),
    .p4             (p4),
    .st_m           (st_m),
    .cf_m           (cf_m),
    .mix            (mix),
    .p_mix          (p_mix)
  );

  // PROBABILITY MAP
  logic [11:0] p_final;

  cm_apm u_apm (
    .clk          (clk_core),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .clearing     (clearing),
    .clear_addr   (clear_addr),
    .stage1       (stage1),
    .stage2       (stage2),
    .stage3       (stage3),
    .stage4       (stage4),
    .stage5       (stage5),
    .stage6       (stage6),
    .stage7       (stage7),
    .stage8       (stage8),
    .update_valid (update_valid),
    .bit_y        (bit_y),
    .cfg_apm_rate (cfg_apm_rate),
    .ctx          ({pred_bitpos, pred_c1[7:6]}),
    .mix          (mix),
    .p_mix        (p_mix),
    .p            (p_final)
  );

  // CODER AND OUTPUT STREAM
  logic [2:0]  push_count;
  logic [31:0] push_bytes;

  cm_coder u_coder (
    .clk         (clk_core),
    .reset       (core_reset),
    .block_start (block_start),
    .stage9      (stage9),
    .code_bit    (code_bit),
    .p           (p_final),
    .flush       (flush),
    .push_count  (push_count),
    .push_bytes  (push_bytes)
  );

  cm_stream_out u_stream_out (
    .clk               (clk_core),
    .reset             (core_reset),
    .push_count        (push_count),
    .push_bytes        (push_bytes),
    .room              (room),
    .block_end         (block_end),
    .end_flags         (end_flags),
    .end_bytes_coded   (end_bytes_coded),
    .end_corrected     (corrected_count),
    .end_uncorrectable (uncorrectable_count),
    .block_done        (block_done),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready)
  );

endmodule
