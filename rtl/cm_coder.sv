// Binary arithmetic coder with a 32-bit interval and up to four output bytes a bit.
module cm_coder (
  input  logic        clk,
  input  logic        reset,
  input  logic        block_start,
  input  logic        stage9,
  input  logic        code_bit,
  input  logic [11:0] p,
  input  logic        flush,
  output logic [2:0]  push_count,
  output logic [31:0] push_bytes
);

  // Bytes in stream order, the most significant first
  function automatic logic [31:0] stream_order(logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  logic [31:0] low_q;           // x1 before the byte shift of the last bit
  logic [31:0] high_q;          // x2 before the byte shift of the last bit
  logic [2:0]  shift_q;         // bytes shifted out by the last bit
  logic [31:0] new_sum_q;       // new bound of the last bit, carry-save
  logic [31:0] new_carry_q;
  logic        resolve_q;       // the new bound is added up in this cycle
  logic        high_changed_q;  // the new bound is x2
  logic [19:0] range_q;         // (x2 - x1) >> 12
  logic [23:0] odd_multiple_q [1:7];  // (2 k + 1) times the range
  logic [31:0] low;
  logic [31:0] high;
  logic [23:0] range_wide;
  logic [23:0] multiple [16];
  logic [23:0] chosen [3];
  logic [31:0] digit0_row;
  logic [31:0] digit1_row;
  logic [31:0] digit2_row;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [31:0] sum_row;
  logic [31:0] carry_row;
  logic [3:0]  carry_in;
  logic [3:0]  equal_if_carry;
  logic [3:0]  equal_if_none;
  logic [31:0] other;
  logic        start;
  logic        count_taken;
  logic        shift_kept;
  logic        flush_byte;
  logic [31:0] resolved;
  logic [31:0] flush_low;
  logic [3:0]  byte_equal;
  logic [2:0]  count;

  // INTERVAL after the byte shift
  // The shift of the last bit is applied here on the way out of the registers,
  // so that stage 9 ends at the byte compare and not at the shifter.
  assign low = low_q << (8 * shift_q);
  assign high = ~(~high_q << (8 * shift_q));

  // RANGE AND ITS MULTIPLES, ready long before the next stage 9
  always_ff @(posedge clk) begin
    range_q <= 20'((high - low) >> 12);
  end

  assign range_wide = 24'(range_q);

  always_ff @(posedge clk) begin
    odd_multiple_q[1] <= range_wide + (range_wide << 1);
    odd_multiple_q[2] <= range_wide + (range_wide << 2);
    odd_multiple_q[3] <= (range_wide << 3) - range_wide;
    odd_multiple_q[4] <= range_wide + (range_wide << 3);
    odd_multiple_q[5] <= range_wide + (range_wide << 1) + (range_wide << 3);
    odd_multiple_q[6] <= range_wide + (range_wide << 2) + (range_wide << 3);
    odd_multiple_q[7] <= (range_wide << 4) - range_wide;
  end

  assign multiple[0] = 24'd0;
  assign multiple[1] = range_wide;
  assign multiple[2] = range_wide << 1;
  assign multiple[3] = odd_multiple_q[1];
  assign multiple[4] = range_wide << 2;
  assign multiple[5] = odd_multiple_q[2];
  assign multiple[6] = odd_multiple_q[1] << 1;
  assign multiple[7] = odd_multiple_q[3];
  assign multiple[8] = range_wide << 3;
  assign multiple[9] = odd_multiple_q[4];
  assign multiple[10] = odd_multiple_q[2] << 1;
  assign multiple[11] = odd_multiple_q[5];
  assign multiple[12] = odd_multiple_q[1] << 2;
  assign multiple[13] = odd_multiple_q[6];
  assign multiple[14] = odd_multiple_q[3] << 1;
  assign multiple[15] = odd_multiple_q[7];

  // STAGE 9: x1 + range * p in carry-save form, one row per hexadecimal digit of p
  // Each digit is decoded first, so that a bit of p drives a decoder and not a
  // mux tree of the full row width.
  for (genvar j = 0; j < 3; j++) begin : g_digit
    logic [15:0] select;
    assign select = 16'd1 << p[4 * j +: 4];
    for (genvar b = 0; b < 24; b++) begin : g_bit
      logic [15:0] column;
      for (genvar d = 0; d < 16; d++) begin : g_term
        assign column[d] = multiple[d][b] & select[d];
      end
      assign chosen[j][b] = |column;
    end
  end

  // The 1 of x1 = xmid + 1 enters as a carry-in in the free low bits of the middle row
  assign digit0_row = 32'(chosen[0]);
  assign digit1_row = (32'(chosen[1]) << 4) | {31'd0, ~code_bit};
  assign digit2_row = 32'(chosen[2]) << 8;

  // The early row x1 meets the first carries before the late partial sum, which
  // keeps the sum three XOR levels deep
  assign partial_sum = digit0_row ^ digit1_row ^ digit2_row;
  assign partial_carry = ((digit0_row & digit1_row) | (digit0_row & digit2_row) | (digit1_row & digit2_row)) << 1;
  assign sum_row = partial_sum ^ (partial_carry ^ low);
  assign carry_row = ((partial_sum & partial_carry) | (partial_sum & low) | (partial_carry & low)) << 1;

  // The bound that the bit keeps is known early, so only the new one goes through the compare
  assign other = code_bit ? low : high;

  // BYTE COMPARE without waiting for the sum
  // Each byte of sum_row + carry_row is tested against the kept bound for both
  // carries into the byte, and the carry from the byte adders below picks one.
  for (genvar b = 0; b < 4; b++) begin : g_compare
    logic [7:0] x;
    logic [7:0] y;
    logic [7:0] k;
    logic [6:0] carry_out;
    logic [7:0] expected;
    assign x = sum_row[8 * b +: 8];
    assign y = carry_row[8 * b +: 8];
    assign k = other[8 * b +: 8];
    assign carry_out = (x[6:0] & y[6:0]) | ((x[6:0] ^ y[6:0]) & ~k[6:0]);
    assign expected = x ^ y ^ k;
    assign equal_if_carry[b] = expected == {carry_out, 1'b1};
    assign equal_if_none[b] = expected == {carry_out, 1'b0};
  end

  assign carry_in[0] = 1'b0;
  assign carry_in[1] = 1'(({1'b0, sum_row[7:0]} + {1'b0, carry_row[7:0]}) >> 8);
  assign carry_in[2] = 1'(({1'b0, sum_row[15:0]} + {1'b0, carry_row[15:0]}) >> 16);
  assign carry_in[3] = 1'(({1'b0, sum_row[23:0]} + {1'b0, carry_row[23:0]}) >> 24);
  assign byte_equal = (carry_in & equal_if_carry) | (~carry_in & equal_if_none);

  // Leading equal bytes, 0 to 4
  assign count[2] = &byte_equal;
  assign count[1] = byte_equal[3] & byte_equal[2] & ~(byte_equal[1] & byte_equal[0]);
  assign count[0] = byte_equal[3] & ~byte_equal[2] | (&byte_equal[3:1] & ~byte_equal[0]);

  // INTERVAL REGISTERS
  // Stage 9 stores the new bound in carry-save form and the next cycle adds it
  // up, so that stage 9 ends at the byte compare. The range of the next bit is
  // ready three cycles after stage 9.
  assign start = reset | block_start;
  assign resolved = new_sum_q + new_carry_q;

  always_ff @(posedge clk) begin
    new_sum_q <= sum_row;
    new_carry_q <= carry_row;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      low_q <= 32'd0;
      high_q <= 32'hffff_ffff;
      resolve_q <= 1'b0;
    end else if (stage9) begin
      low_q <= low;
      high_q <= high;
      resolve_q <= 1'b1;
      high_changed_q <= code_bit;
    end else if (resolve_q) begin
      if (high_changed_q) begin
        high_q <= resolved;
      end else begin
        low_q <= resolved;
      end
      resolve_q <= 1'b0;
    end
  end

  assign count_taken = stage9 & ~start;
  assign shift_kept = ~stage9 & ~start;
  assign flush_byte = flush & ~stage9 & ~reset;

  always_ff @(posedge clk) begin
    shift_q <= ({3{count_taken}} & count) | ({3{shift_kept}} & shift_q);
    push_count <= ({3{count_taken}} & count) | {2'b00, flush_byte};
  end

  // OUTPUT BYTES
  // The bytes that leave are those on which both bounds agree, so they are taken
  // from the bound that the bit keeps and never wait for the sum. They are
  // don't-care while push_count is 0, so the register loads every cycle.
  assign flush_low = (resolve_q & ~high_changed_q) ? resolved : low_q;

  always_ff @(posedge clk) begin
    if (stage9) begin
      push_bytes <= stream_order(other);
    end else begin
      push_bytes <= stream_order(flush_low << (8 * shift_q));
    end
  end

endmodule
