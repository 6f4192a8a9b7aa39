// Hsiao (39,32) SEC-DED encoder and decoder for the history words.
module cm_secded (
  input  logic [31:0] encode_data,
  output logic [38:0] encode_word,
  input  logic [38:0] decode_word,
  output logic [31:0] decode_data,
  output logic        decode_corrected,
  output logic        decode_uncorrectable
);

  // Weight-3 columns in increasing order, data bit 0 in the low seven bits
  localparam logic [223:0] COLUMN = {
    7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4C, 7'h4A,
    7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
    7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C, 7'h1A,
    7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B, 7'h07
  };

  logic [6:0]  encode_check;
  logic [6:0]  decode_check;
  logic [6:0]  syndrome;
  logic [31:0] data_hit;
  logic [6:0]  check_bit_hit;
  logic        check_hit;

  // CHECK BITS
  always_comb begin
    encode_check = '0;
    decode_check = '0;
    for (int j = 0; j < 7; j++) begin
      for (int i = 0; i < 32; i++) begin
        if (COLUMN[7 * i + j]) begin
          encode_check[j] = encode_check[j] ^ encode_data[i];
          decode_check[j] = decode_check[j] ^ decode_word[i];
        end
      end
    end
  end

  assign encode_word = {encode_check, encode_data};

  // SYNDROME
  assign syndrome = decode_check ^ decode_word[38:32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_hit[i] = syndrome == COLUMN[7 * i +: 7];
    end
    for (int j = 0; j < 7; j++) begin
      check_bit_hit[j] = syndrome == 7'(1 << j);
    end
  end

  assign check_hit = |check_bit_hit;

  // CORRECTION
  assign decode_data          = decode_word[31:0] ^ data_hit;
  assign decode_corrected     = check_hit | (|data_hit);
  assign decode_uncorrectable = (|syndrome) & ~decode_corrected;

endmodule
