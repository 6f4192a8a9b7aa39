// Adaptive probability map with interleaved even and odd point banks and interpolation.
module cm_apm (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               clearing,
  input  logic        [7:0]  clear_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               stage1,        // registers read only in the next cycle load every cycle
  input  logic               stage2,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               stage3,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               stage4,
  input  logic               stage5,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               stage6,
  input  logic               stage7,
  input  logic               stage8,
  input  logic               update_valid,
  input  logic               bit_y,
  input  logic        [3:0]  cfg_apm_rate,
  input  logic        [4:0]  ctx,
  input  logic signed [11:0] mix,
  input  logic        [11:0] p_mix,
  output logic        [11:0] p
);

  localparam int ROWS = 16;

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

  // Cleared even bank word: points 4k and 4k + 2 of a context
  function automatic logic [31:0] cleared_even(logic [2:0] k);
    case (k)
      3'd0: return {16'd48, 16'd0};
      3'd1: return {16'd432, 16'd160};
      3'd2: return {16'd3104, 16'd1168};
      3'd3: return {16'd17616, 16'd7808};
      3'd4: return {16'd47904, 16'd32752};
      3'd5: return {16'd62416, 16'd57712};
      3'd6: return {16'd65088, 16'd64352};
      default: return {16'd65472, 16'd65360};
    endcase
  endfunction

  // Cleared odd bank word: points 4k + 1 and 4k + 3 of a context
  function automatic logic [31:0] cleared_odd(logic [2:0] k);
    case (k)
      3'd0: return {16'd96, 16'd32};
      3'd1: return {16'd720, 16'd256};
      3'd2: return {16'd4960, 16'd1920};
      3'd3: return {16'd24736, 16'd11952};
      3'd4: return {16'd53568, 16'd40784};
      3'd5: return {16'd63600, 16'd60560};
      3'd6: return {16'd65264, 16'd64800};
      default: return {16'd65488, 16'd65424};
    endcase
  endfunction

  localparam int LEVELS = tree_depth(ROWS);

  logic        [7:0]  near_addr_q;      // bank word of the point to update
  logic               near_bank_q;      // 1: odd bank
  logic               near_half_q;
  logic        [31:0] near_word_q;
  logic        [15:0] step_q;
  logic        [31:0] write_word_q;
  logic               even_half_q;
  logic               odd_half_q;
  logic        [7:0]  even_coefficient_q;
  logic        [7:0]  odd_coefficient_q;
  logic        [22:0] sum_q;
  logic        [22:0] carry_q;
  logic        [15:0] near_point;
  logic signed [16:0] difference;
  logic        [15:0] updated;
  logic        [11:0] position;
  logic               above_last;
  logic        [4:0]  low;
  logic        [6:0]  weight;
  logic        [3:0]  even_pair;
  logic        [4:0]  near;
  logic        [7:0]  even_read_addr;
  logic        [7:0]  odd_read_addr;
  logic        [15:0] even_point;
  logic        [15:0] odd_point;
  logic        [22:0] rows [ROWS];
  logic               low_carry;
  logic        [13:0] high_sum;
  logic        [13:0] high_carry;
  logic        [13:0] first_sum;
  logic        [13:0] first_carry;
  logic        [13:0] second_sum;
  logic        [13:0] second_carry;
  logic        [13:0] last_row;
  logic        [13:0] third_sum;
  logic        [13:0] third_carry;
  logic        [11:0] average;
  logic               write_even;
  logic               write_odd;
  logic               even_ce;
  logic               even_we;
  logic        [7:0]  even_addr;
  logic        [31:0] even_wdata;
  logic        [31:0] even_rdata;
  logic               odd_ce;
  logic               odd_we;
  logic        [7:0]  odd_addr;
  logic        [31:0] odd_wdata;
  logic        [31:0] odd_rdata;

  // STAGE 1: step of the previous frame's near point
  assign near_point = near_half_q ? near_word_q[31:16] : near_word_q[15:0];

  always_comb begin
    if (bit_y) begin
      difference = signed'({1'b0, ~near_point});
    end else begin
      difference = -signed'({1'b0, near_point});
    end
  end

  always_ff @(posedge clk) begin
    step_q <= 16'(difference >>> cfg_apm_rate);
  end

  // STAGE 2: updated word, written back in stage 3
  assign updated = near_point + step_q;

  always_ff @(posedge clk) begin
    if (near_half_q) begin
      write_word_q <= {updated, near_word_q[15:0]};
    end else begin
      write_word_q <= {near_word_q[31:16], updated};
    end
  end

  // STAGE 6: segment, bank addresses and interpolation weights
  assign position = {~mix[11], mix[10:0]};

  // Mix clamped at 1919, the end of the last segment
  assign above_last = position[11:7] == 5'd31;
  assign low = above_last ? 5'd30 : position[11:7];
  assign weight = above_last ? 7'd127 : position[6:0];

  assign even_pair = low[4:1] + 4'(low[0]);
  assign near = low + 5'(weight[6]);
  assign even_read_addr = {ctx, even_pair[3:1]};
  assign odd_read_addr = {ctx, low[4:2]};

  always_ff @(posedge clk) begin
    even_half_q <= even_pair[0];
    odd_half_q <= low[1];
    if (low[0]) begin
      even_coefficient_q <= {1'b0, weight};
      odd_coefficient_q <= 8'd128 - 8'(weight);
    end else begin
      even_coefficient_q <= 8'd128 - 8'(weight);
      odd_coefficient_q <= {1'b0, weight};
    end
  end

  always_ff @(posedge clk) begin
    if (stage6) begin
      near_addr_q <= {ctx, near[4:2]};
      near_bank_q <= near[0];
      near_half_q <= near[1];
    end
  end

  // STAGE 7: both neighbours weighted into carry-save form
  assign even_point = even_half_q ? even_rdata[31:16] : even_rdata[15:0];
  assign odd_point = odd_half_q ? odd_rdata[31:16] : odd_rdata[15:0];

  for (genvar k = 0; k < 8; k++) begin : g_rows
    assign rows[2 * k] = 23'(even_point & {16{even_coefficient_q[k]}}) << k;
    assign rows[2 * k + 1] = 23'(odd_point & {16{odd_coefficient_q[k]}}) << k;
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN = reduce_rows(ROWS, l);
    localparam int GROUPS = IN / 3;
    logic [22:0] level_in [IN];
    logic [22:0] level_out [IN - GROUPS];
    if (l == 0) begin : g_first
      assign level_in = rows;
    end else begin : g_next
      assign level_in = g_level[l - 1].level_out;
    end
    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [22:0] a;
      logic [22:0] b;
      logic [22:0] c;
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
    sum_q <= g_level[LEVELS - 1].level_out[0];
    carry_q <= g_level[LEVELS - 1].level_out[1];
  end

  always_ff @(posedge clk) begin
    if (stage7) begin
      near_word_q <= near_bank_q ? odd_rdata : even_rdata;
    end
  end

  // STAGE 8: interpolated point and final average
  // The point (sum + carry) >> 11 is never formed on its own. Its two high
  // halves go into one tree with p_mix, and the carry out of the low 11 bits
  // joins late as three units (last tree row, free carry bit, carry-in), so
  // that stage 8 has a single carry-propagate add.
  assign low_carry = 1'(({1'b0, sum_q[10:0]} + {1'b0, carry_q[10:0]}) >> 11);
  assign high_sum = {2'b00, sum_q[22:11]};
  assign high_carry = {2'b00, carry_q[22:11]};

  assign first_sum = {2'b00, p_mix} ^ high_sum ^ (high_sum << 1);
  assign first_carry = (({2'b00, p_mix} & high_sum) | ({2'b00, p_mix} & (high_sum << 1)) | (high_sum & (high_sum << 1))) << 1;
  assign second_sum = first_sum ^ first_carry ^ high_carry;
  assign second_carry = ((first_sum & first_carry) | (first_sum & high_carry) | (first_carry & high_carry)) << 1;
  assign last_row = (high_carry << 1) | {13'd0, low_carry};
  assign third_sum = second_sum ^ second_carry ^ last_row;
  assign third_carry = (((second_sum & second_carry) | (second_sum & last_row) | (second_carry & last_row)) << 1) | {13'd0, low_carry};
  assign average = 12'(({third_sum, 1'b1} + {third_carry, low_carry}) >> 3);

  // Only bit 0 depends on the lower clamp at 1
  always_ff @(posedge clk) begin
    if (stage8) begin
      p <= {average[11:1], average[0] | (average[11:1] == 11'd0)};
    end
  end

  // MEMORIES: write-back in stage 3, both banks read in stage 6, clear
  assign write_even = stage3 & update_valid & ~near_bank_q;
  assign write_odd = stage3 & update_valid & near_bank_q;

  assign even_ce = ~reset & (clearing | stage6 | write_even);
  assign even_we = ~reset & (clearing | write_even);
  assign odd_ce = ~reset & (clearing | stage6 | write_odd);
  assign odd_we = ~reset & (clearing | write_odd);

  always_comb begin
    if (clearing) begin
      even_addr = clear_addr;
      odd_addr = clear_addr;
    end else if (stage3) begin
      even_addr = near_addr_q;
      odd_addr = near_addr_q;
    end else begin
      even_addr = even_read_addr;
      odd_addr = odd_read_addr;
    end
  end

  assign even_wdata = clearing ? cleared_even(clear_addr[2:0]) : write_word_q;
  assign odd_wdata = clearing ? cleared_odd(clear_addr[2:0]) : write_word_q;

  cm_sram_256x32 u_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (even_ce),
    .we      (even_we),
    .addr    (even_addr),
    .wdata   (even_wdata),
    .rdata   (even_rdata)
  );

  cm_sram_256x32 u_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (odd_ce),
    .we      (odd_we),
    .addr    (odd_addr),
    .wdata   (odd_wdata),
    .rdata   (odd_rdata)
  );

endmodule
