// Order 2, 3 and 4 context hashes with the product of the older bytes formed ahead of the byte boundary.
module cm_hash (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic [23:0] context_bytes,
  input  logic [7:0]  coded_byte,
  input  logic [31:0] seed2,
  input  logic [31:0] seed3,
  input  logic [31:0] seed4,
  output logic        ready,

  input  logic        boundary1,
  input  logic        boundary_byte,
  input  logic        boundary_first,
  output logic [15:0] lookup2,
  output logic [15:0] lookup3,
  output logic [15:0] lookup4,
  output logic [5:0]  match_index
);

  // n * 0x9E3779B1 modulo 2^32
  function automatic logic [31:0] multiple(input logic [3:0] n);
    case (n)
      4'd0:    multiple = 32'h0000_0000;
      4'd1:    multiple = 32'h9E37_79B1;
      4'd2:    multiple = 32'h3C6E_F362;
      4'd3:    multiple = 32'hDAA6_6D13;
      4'd4:    multiple = 32'h78DD_E6C4;
      4'd5:    multiple = 32'h1715_6075;
      4'd6:    multiple = 32'hB54C_DA26;
      4'd7:    multiple = 32'h5384_53D7;
      4'd8:    multiple = 32'hF1BB_CD88;
      4'd9:    multiple = 32'h8FF3_4739;
      4'd10:   multiple = 32'h2E2A_C0EA;
      4'd11:   multiple = 32'hCC62_3A9B;
      4'd12:   multiple = 32'h6A99_B44C;
      4'd13:   multiple = 32'h08D1_2DFD;
      4'd14:   multiple = 32'hA708_A7AE;
      default: multiple = 32'h4540_215F;
    endcase
  endfunction

  // Upper half of (n + 1) * 0x9E3779B1, the nibble term
  function automatic logic [15:0] nibble_term(input logic [3:0] n);
    case (n)
      4'd0:    nibble_term = 16'h9E37;
      4'd1:    nibble_term = 16'h3C6E;
      4'd2:    nibble_term = 16'hDAA6;
      4'd3:    nibble_term = 16'h78DD;
      4'd4:    nibble_term = 16'h1715;
      4'd5:    nibble_term = 16'hB54C;
      4'd6:    nibble_term = 16'h5384;
      4'd7:    nibble_term = 16'hF1BB;
      4'd8:    nibble_term = 16'h8FF3;
      4'd9:    nibble_term = 16'h2E2A;
      4'd10:   nibble_term = 16'hCC62;
      4'd11:   nibble_term = 16'h6A99;
      4'd12:   nibble_term = 16'h08D1;
      4'd13:   nibble_term = 16'hA708;
      4'd14:   nibble_term = 16'h4540;
      default: nibble_term = 16'hE377;
    endcase
  endfunction

  // OLDER-BYTE PRODUCTS
  // One shared step of acc = 16 acc + nibble * M runs over the three masked
  // and seeded operands, most significant nibble first. The accumulator is
  // kept in carry-save form and resolved in two 16-bit halves, so no cycle
  // holds a 32-bit carry chain. Ten cycles per order, 30 in all.
  logic        busy_q;
  logic [1:0]  order_q;
  logic [3:0]  step_q;
  logic [1:0]  settle_q;
  logic        ready_q;
  logic [31:0] operand;
  logic [3:0]  operand_nibble;
  logic [31:0] term;
  logic [31:0] sum_q;
  logic [31:0] carry_q;
  logic [31:0] sum_shifted;
  logic [31:0] carry_shifted;
  logic [16:0] low_sum;
  logic        low_carry_q;
  logic [31:0] product_q [3];

  assign operand = (order_q == 2'd0) ? {16'd0, context_bytes[7:0], 8'd0} ^ seed2
                 : (order_q == 2'd1) ? {8'd0, context_bytes[15:0], 8'd0} ^ seed3
                 : {context_bytes[23:0], 8'd0} ^ seed4;

  assign operand_nibble = operand[5'd28 - {step_q[2:0], 2'b00} +: 4];
  assign term           = multiple(operand_nibble);
  assign sum_shifted    = (step_q == 4'd0) ? 32'd0 : {sum_q[27:0], 4'd0};
  assign carry_shifted  = (step_q == 4'd0) ? 32'd0 : {carry_q[27:0], 4'd0};
  assign low_sum        = {1'b0, sum_q[15:0]} + {1'b0, carry_q[15:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q   <= 1'b0;
      order_q  <= 2'd0;
      step_q   <= 4'd0;
      settle_q <= 2'd0;
      ready_q  <= 1'b0;
    end else if (start) begin
      busy_q   <= 1'b1;
      order_q  <= 2'd0;
      step_q   <= 4'd0;
      settle_q <= 2'd0;
      ready_q  <= 1'b0;
    end else if (busy_q) begin
      if (step_q == 4'd9) begin
        step_q  <= 4'd0;
        order_q <= order_q + 2'd1;
        if (order_q == 2'd2) begin
          busy_q <= 1'b0;
        end
      end else begin
        step_q <= step_q + 4'd1;
      end
    end else if (!ready_q) begin
      settle_q <= settle_q + 2'd1;
      if (settle_q == 2'd3) begin
        ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy_q && !step_q[3]) begin
      sum_q   <= sum_shifted ^ carry_shifted ^ term;
      carry_q <= {(sum_shifted[30:0] & carry_shifted[30:0])
                | (sum_shifted[30:0] & term[30:0])
                | (carry_shifted[30:0] & term[30:0]), 1'b0};
    end
    if (busy_q && step_q == 4'd8) begin
      product_q[order_q][15:0] <= low_sum[15:0];
      low_carry_q              <= low_sum[16];
    end
    if (busy_q && step_q == 4'd9) begin
      product_q[order_q][31:16] <= sum_q[31:16] + carry_q[31:16] + 16'(low_carry_q);
    end
  end

  assign ready = ready_q;

  // NEXT BYTE HASHES
  // Only the new byte's product and one add wait for the byte. Each add is
  // split at bit 16 with the carry registered. Its operands stay put for
  // many cycles, so the sums settle within three cycles of a change.
  logic [27:0] high_term;
  logic [31:0] low_term;
  logic [16:0] byte_low_sum;
  logic [15:0] byte_low_q;
  logic        byte_carry_q;
  logic [15:0] byte_high_q;
  logic [16:0] hash_low_sum [3];
  logic        hash_carry_q [3];
  logic [15:0] next_hash_q [3];
  logic [5:0]  match_index_q;

  assign high_term    = 28'(multiple(coded_byte[7:4]));
  assign low_term     = multiple(coded_byte[3:0]);
  assign byte_low_sum = {1'b0, high_term[11:0], 4'd0} + {1'b0, low_term[15:0]};

  always_ff @(posedge clk) begin
    byte_low_q   <= byte_low_sum[15:0];
    byte_carry_q <= byte_low_sum[16];
    byte_high_q  <= high_term[27:12] + low_term[31:16] + 16'(byte_carry_q);
  end

  for (genvar k = 0; k < 3; k++) begin : g_next_hash
    assign hash_low_sum[k] = {1'b0, product_q[k][15:0]} + {1'b0, byte_low_q};

    always_ff @(posedge clk) begin
      hash_carry_q[k] <= hash_low_sum[k][16];
      next_hash_q[k]  <= product_q[k][31:16] + byte_high_q + 16'(hash_carry_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    match_index_q <= hash_low_sum[2][15:10];
  end

  // LOOKUP HASHES
  logic [15:0] current_q [3];
  logic [15:0] lookup_q [3];
  logic        byte_lookup;

  assign byte_lookup = boundary_byte | boundary_first;

  always_ff @(posedge clk) begin
    if (boundary1) begin
      for (int k = 0; k < 3; k++) begin
        if (byte_lookup) begin
          current_q[k] <= next_hash_q[k];
          lookup_q[k]  <= next_hash_q[k];
        end else begin
          lookup_q[k] <= current_q[k] ^ nibble_term(coded_byte[7:4]);
        end
      end
    end
  end

  assign lookup2     = lookup_q[0];
  assign lookup3     = lookup_q[1];
  assign lookup4     = lookup_q[2];
  assign match_index = match_index_q;

endmodule
