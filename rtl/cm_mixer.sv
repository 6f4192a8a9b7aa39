// Gated linear mixer with weight-set bypass, carry-save dot product, squash and weight update.
module cm_mixer #(
  parameter int MIXER_INPUTS = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               clearing,
  input  logic        [7:0]  clear_addr,
  input  logic               stage1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               stage2,        // stage 2 registers load every cycle
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               stage3,
  input  logic               stage4,
  input  logic               stage5,
  input  logic               stage6,
  input  logic               stage7,
  input  logic               update_valid,
  input  logic               bit_y,
  input  logic        [3:0]  cfg_mixer_rate,
  input  logic        [7:0]  weight_set,
  input  logic signed [11:0] st2,
  input  logic signed [11:0] st3,
  input  logic signed [11:0] st4,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [11:0] p2,            // bit 0 drops out of the confidence term
  input  logic        [11:0] p3,
  input  logic        [11:0] p4,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [11:0] st_m,
  input  logic signed [11:0] cf_m,
  output logic signed [11:0] mix,
  output logic        [11:0] p_mix
);

  localparam int N = MIXER_INPUTS;
  localparam int LANES = 8;
  localparam int DIGITS = 6;                          // radix-4 digits of a 12-bit input
  localparam int DIGIT_SPAN = (4 ** DIGITS - 1) / 3;  // sum of 4^j over the digits
  localparam int DOT_ROWS = DIGITS * N + N + 1;
  localparam int UPDATE_ROWS = DIGITS + 2;
  localparam logic [31:0] DOT_BIAS = 32'(-(N * DIGIT_SPAN) * 65536);
  localparam logic [28:0] UPDATE_BIAS = 29'(-DIGIT_SPAN * 131072);
  localparam logic [15:0] CLEARED = 16'd1024;

  // Rows left after some levels of 3:2 compression
  function automatic int reduce_rows(int rows, int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Levels of 3:2 compression down to two rows
  function automatic int tree_depth(int rows);
    int count;
    int depth;
    count = rows;
    depth = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      depth++;
    end
    return depth;
  endfunction

  // Radix-4 Booth code {negate, two, one} of a digit
  function automatic logic [2:0] booth_code(logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  // Booth digit times a weight, with the sign bit inverted for the biased row
  function automatic logic [16:0] weight_digit(logic [2:0] code, logic [15:0] weight);
    logic [16:0] magnitude;
    magnitude = ({17{code[0]}} & {weight[15], weight}) | ({17{code[1]}} & {weight, 1'b0});
    magnitude = magnitude ^ {17{code[2]}};
    return {~magnitude[16], magnitude[15:0]};
  endfunction

  // Booth digit times an error, with the sign bit inverted for the biased row
  function automatic logic [17:0] error_digit(logic [2:0] code, logic [16:0] error);
    logic [17:0] magnitude;
    magnitude = ({18{code[0]}} & {error[16], error}) | ({18{code[1]}} & {error, 1'b0});
    magnitude = magnitude ^ {18{code[2]}};
    return {~magnitude[17], magnitude[16:0]};
  endfunction

  // Squash table at the start of each segment
  function automatic logic [11:0] squash_point(logic [4:0] segment);
    case (segment)
      5'd0: return 12'd1;
      5'd1: return 12'd2;
      5'd2: return 12'd3;
      5'd3: return 12'd6;
      5'd4: return 12'd10;
      5'd5: return 12'd16;
      5'd6: return 12'd27;
      5'd7: return 12'd45;
      5'd8: return 12'd73;
      5'd9: return 12'd120;
      5'd10: return 12'd194;
      5'd11: return 12'd310;
      5'd12: return 12'd488;
      5'd13: return 12'd747;
      5'd14: return 12'd1101;
      5'd15: return 12'd1546;
      5'd16: return 12'd2047;
      5'd17: return 12'd2549;
      5'd18: return 12'd2994;
      5'd19: return 12'd3348;
      5'd20: return 12'd3607;
      5'd21: return 12'd3785;
      5'd22: return 12'd3901;
      5'd23: return 12'd3975;
      5'd24: return 12'd4022;
      5'd25: return 12'd4050;
      5'd26: return 12'd4068;
      5'd27: return 12'd4079;
      5'd28: return 12'd4085;
      5'd29: return 12'd4089;
      5'd30: return 12'd4092;
      5'd31: return 12'd4093;
    endcase
  endfunction

  // Rise of the squash table over each segment, up to 4094 at the end of the last
  function automatic logic [8:0] squash_rise(logic [4:0] segment);
    case (segment)
      5'd0: return 9'd1;
      5'd1: return 9'd1;
      5'd2: return 9'd3;
      5'd3: return 9'd4;
      5'd4: return 9'd6;
      5'd5: return 9'd11;
      5'd6: return 9'd18;
      5'd7: return 9'd28;
      5'd8: return 9'd47;
      5'd9: return 9'd74;
      5'd10: return 9'd116;
      5'd11: return 9'd178;
      5'd12: return 9'd259;
      5'd13: return 9'd354;
      5'd14: return 9'd445;
      5'd15: return 9'd501;
      5'd16: return 9'd502;
      5'd17: return 9'd445;
      5'd18: return 9'd354;
      5'd19: return 9'd259;
      5'd20: return 9'd178;
      5'd21: return 9'd116;
      5'd22: return 9'd74;
      5'd23: return 9'd47;
      5'd24: return 9'd28;
      5'd25: return 9'd18;
      5'd26: return 9'd11;
      5'd27: return 9'd6;
      5'd28: return 9'd4;
      5'd29: return 9'd3;
      5'd30: return 9'd1;
      5'd31: return 9'd1;
    endcase
  endfunction

  localparam int DOT_LEVELS = tree_depth(DOT_ROWS);

  logic        [7:0]   set_q;             // weight set of this frame
  logic        [7:0]   update_set_q;      // weight set of the previous frame
  logic                hit_q;
  logic        [15:0]  weight_read_q [LANES];
  logic        [15:0]  weight_q [LANES];   // weights of this frame, after bypass
  logic        [15:0]  weight_new_q [LANES];
  logic        [2:0]   dot_digit_q [N][DIGITS];     // Booth codes of the inputs, for the dot product
  logic        [2:0]   update_digit_q [N][DIGITS];  // the same codes, held for the next update
  logic        [16:0]  error_one_q;       // coding error if the bit is 1
  logic        [16:0]  error_zero_q;      // coding error if the bit is 0
  logic        [10:0]  delta_q [N];
  logic        [31:0]  sum_q;
  logic        [31:0]  carry_q;
  logic signed [11:0]  lane_input [N];
  logic        [15:0]  weight_new [LANES];
  logic signed [16:0]  error_one;
  logic signed [16:0]  error_zero;
  logic        [2:0]   digit_code [N][DIGITS];
  logic                bypass;
  logic        [31:0]  dot_rows [DOT_ROWS];
  logic        [11:0]  squash_base_q;     // squash table at the segment start
  logic        [8:0]   squash_step_q;     // squash rise over the segment
  logic        [6:0]   squash_weight_q;   // position in the segment
  logic        [19:0]  dot_shifted;
  logic                in_range;
  logic                saturate;
  logic        [4:0]   segment;
  logic                memory_ce;
  logic                memory_we;
  logic        [7:0]   memory_addr;
  logic        [127:0] memory_wdata;
  logic        [127:0] memory_rdata;
  logic        [127:0] write_word;

  // INPUT LANES
  if (N == 8) begin : g_order8
    assign lane_input[0] = st2;
    assign lane_input[1] = signed'({~p2[11], ~p2[11], p2[10:1]});
    assign lane_input[2] = st3;
    assign lane_input[3] = signed'({~p3[11], ~p3[11], p3[10:1]});
    assign lane_input[4] = st4;
    assign lane_input[5] = signed'({~p4[11], ~p4[11], p4[10:1]});
    assign lane_input[6] = st_m;
    assign lane_input[7] = cf_m;
  end else if (N == 7) begin : g_order7
    assign lane_input[0] = st2;
    assign lane_input[1] = st3;
    assign lane_input[2] = signed'({~p3[11], ~p3[11], p3[10:1]});
    assign lane_input[3] = st4;
    assign lane_input[4] = signed'({~p4[11], ~p4[11], p4[10:1]});
    assign lane_input[5] = st_m;
    assign lane_input[6] = cf_m;
  end else begin : g_order6
    assign lane_input[0] = st2;
    assign lane_input[1] = st3;
    assign lane_input[2] = st4;
    assign lane_input[3] = signed'({~p4[11], ~p4[11], p4[10:1]});
    assign lane_input[4] = st_m;
    assign lane_input[5] = cf_m;
  end

  // STAGE 1: weight read, bypass compare, coding error
  always_ff @(posedge clk) begin
    if (stage1) begin
      set_q <= weight_set;
      update_set_q <= set_q;
      hit_q <= weight_set == set_q;
    end
  end

  // STAGE 2: raw weights, update products
  // Stage 2 registers load every cycle, because each is read only in stage 3
  // and its inputs are valid throughout stage 2.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      weight_read_q[i] <= memory_rdata[16 * i +: 16];
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_update
    localparam int LEVELS = tree_depth(UPDATE_ROWS);

    (* keep *) logic [16:0] error_q;                // one copy per lane to split the fanout
    logic [28:0] rows [UPDATE_ROWS];
    logic [10:0] delta;
    logic [16:0] sum;
    logic        overflow;

    (* keep *)
    always_ff @(posedge clk) begin
      error_q <= bit_y ? error_one_q : error_zero_q;
    end

    // Booth rows of x times the error, each digit's negate bit in the next row
    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic [17:0] row;
      assign row = error_digit(update_digit_q[i][j], error_q);
      if (j == 0) begin : g_first
        assign rows[j] = 29'(row);
      end else begin : g_next
        assign rows[j] = (29'(row) << (2 * j)) | (29'(update_digit_q[i][j - 1][2]) << (2 * j - 2));
      end
    end
    assign rows[DIGITS] = 29'(update_digit_q[i][DIGITS - 1][2]) << (2 * DIGITS - 2);
    assign rows[DIGITS + 1] = UPDATE_BIAS;

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int IN = reduce_rows(UPDATE_ROWS, l);
      localparam int GROUPS = IN / 3;
      logic [28:0] level_in [IN];
      logic [28:0] level_out [IN - GROUPS];
      if (l == 0) begin : g_first
        assign level_in = rows;
      end else begin : g_next
        assign level_in = g_level[l - 1].level_out;
      end
      for (genvar g = 0; g < GROUPS; g++) begin : g_csa
        logic [28:0] a;
        logic [28:0] b;
        logic [28:0] c;
        assign a = level_in[3 * g];
        assign b = level_in[3 * g + 1];
        assign c = level_in[3 * g + 2];
        assign level_out[2 * g] = a ^ b ^ c;
        assign level_out[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
        assign level_out[r - GROUPS] = level_in[r];
      end
    end

    assign delta = 11'((g_level[LEVELS - 1].level_out[0] + g_level[LEVELS - 1].level_out[1]) >> 18);

    always_ff @(posedge clk) begin
      delta_q[i] <= delta;
    end

    // Saturating add of the weight step
    assign sum = {weight_q[i][15], weight_q[i]} + {{6{delta_q[i][10]}}, delta_q[i]};
    assign overflow = sum[16] != sum[15];
    assign weight_new[i] = overflow ? {sum[16], {15{~sum[16]}}} : sum[15:0];
  end

  for (genvar i = N; i < LANES; i++) begin : g_unused
    assign weight_new[i] = weight_q[i];
  end

  // STAGE 3: Booth codes of the inputs, bypassed weights, updated weights held for the write-back
  for (genvar i = 0; i < N; i++) begin : g_code
    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      if (j == 0) begin : g_first
        assign digit_code[i][j] = booth_code({lane_input[i][1:0], 1'b0});
      end else begin : g_next
        assign digit_code[i][j] = booth_code(lane_input[i][2 * j + 1:2 * j - 1]);
      end
    end
  end

  assign bypass = update_valid & hit_q;

  // The codes for the dot product are read only in stage 4, so they load every
  // cycle and stay off the stage strobe. Stage 4 copies them for the next update.
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < DIGITS; j++) begin
        dot_digit_q[i][j] <= digit_code[i][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage4) begin
      for (int i = 0; i < N; i++) begin
        for (int j = 0; j < DIGITS; j++) begin
          update_digit_q[i][j] <= dot_digit_q[i][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage3) begin
      for (int i = 0; i < LANES; i++) begin
        weight_new_q[i] <= weight_new[i];
        if (bypass) begin
          weight_q[i] <= weight_new[i];
        end else begin
          weight_q[i] <= weight_read_q[i];
        end
      end
    end
  end

  // STAGE 4: Booth rows of the dot product compressed to sum and carry
  for (genvar i = 0; i < N; i++) begin : g_dot_lane
    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic [16:0] row;
      assign row = weight_digit(dot_digit_q[i][j], weight_q[i]);
      if (j == 0) begin : g_first
        assign dot_rows[i] = 32'(row);
      end else begin : g_next
        assign dot_rows[j * N + i] = (32'(row) << (2 * j)) | (32'(dot_digit_q[i][j - 1][2]) << (2 * j - 2));
      end
    end
    assign dot_rows[DIGITS * N + i] = 32'(dot_digit_q[i][DIGITS - 1][2]) << (2 * DIGITS - 2);
  end
  assign dot_rows[DOT_ROWS - 1] = DOT_BIAS;

  for (genvar l = 0; l < DOT_LEVELS; l++) begin : g_dot_level
    localparam int IN = reduce_rows(DOT_ROWS, l);
    localparam int GROUPS = IN / 3;
    logic [31:0] level_in [IN];
    logic [31:0] level_out [IN - GROUPS];
    if (l == 0) begin : g_first
      assign level_in = dot_rows;
    end else begin : g_next
      assign level_in = g_dot_level[l - 1].level_out;
    end
    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      assign a = level_in[3 * g];
      assign b = level_in[3 * g + 1];
      assign c = level_in[3 * g + 2];
      assign level_out[2 * g] = a ^ b ^ c;
      assign level_out[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
      assign level_out[r - GROUPS] = level_in[r];
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= g_dot_level[DOT_LEVELS - 1].level_out[0];
    carry_q <= g_dot_level[DOT_LEVELS - 1].level_out[1];
  end

  // STAGE 5: final add, shift and clamp, squash segment looked up
  // The segment is looked up from the unclamped sum and overridden on saturation,
  // so that the table and the clamp detection run side by side.
  assign dot_shifted = 20'((sum_q + carry_q) >> 12);
  assign in_range = (dot_shifted[19:11] == 9'd0) | (dot_shifted[19:11] == 9'h1ff);
  assign saturate = ~in_range | (dot_shifted[11:0] == 12'h800);
  assign segment = {~dot_shifted[11], dot_shifted[10:7]};

  always_ff @(posedge clk) begin
    if (stage5) begin
      if (saturate && dot_shifted[19]) begin
        mix <= -12'sd2047;
        squash_base_q <= squash_point(5'd0);
        squash_step_q <= squash_rise(5'd0);
        squash_weight_q <= 7'd1;
      end else if (saturate) begin
        mix <= 12'sd2047;
        squash_base_q <= squash_point(5'd31);
        squash_step_q <= squash_rise(5'd31);
        squash_weight_q <= 7'd127;
      end else begin
        mix <= dot_shifted[11:0];
        squash_base_q <= squash_point(segment);
        squash_step_q <= squash_rise(segment);
        squash_weight_q <= dot_shifted[6:0];
      end
    end
  end

  // STAGE 6: squash interpolation, rounding folded into the product sum
  always_ff @(posedge clk) begin
    if (stage6) begin
      p_mix <= 12'(({squash_base_q, 7'd64} + squash_step_q * squash_weight_q) >> 7);
    end
  end

  // Both coding errors of the next update, so that stage 1 only selects
  assign error_one = (17'sd4096 - signed'({5'd0, p_mix})) * signed'({13'd0, cfg_mixer_rate});
  assign error_zero = -signed'({5'd0, p_mix}) * signed'({13'd0, cfg_mixer_rate});

  always_ff @(posedge clk) begin
    error_one_q <= error_one;
    error_zero_q <= error_zero;
  end

  // MEMORY: read in stage 1, write-back in stage 7, clear
  for (genvar i = 0; i < LANES; i++) begin : g_word
    assign write_word[16 * i +: 16] = weight_new_q[i];
  end

  assign memory_ce = ~reset & (clearing | stage1 | (stage7 & update_valid));
  assign memory_we = ~reset & (clearing | (stage7 & update_valid));

  always_comb begin
    if (clearing) begin
      memory_addr = clear_addr;
    end else if (stage7) begin
      memory_addr = update_set_q;
    end else begin
      memory_addr = weight_set;
    end
  end

  assign memory_wdata = clearing ? {LANES{CLEARED}} : write_word;

  cm_sram_256x128 u_weights (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (memory_ce),
    .we      (memory_we),
    .addr    (memory_addr),
    .wdata   (memory_wdata),
    .rdata   (memory_rdata)
  );

endmodule
