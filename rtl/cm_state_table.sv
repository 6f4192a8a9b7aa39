// Next bit-history state after one coded bit.
module cm_state_table (
  input  logic [7:0] state,
  input  logic       bit_y,
  output logic [7:0] next_state
);

  logic [3:0] ones;
  logic [3:0] zeros;
  logic [3:0] ones_next;
  logic [3:0] zeros_next;
  logic [3:0] ones_halved;
  logic [3:0] zeros_halved;

  assign ones  = state[7:4];
  assign zeros = state[3:0];

  // Counts above 2 of the other bit are halved and incremented
  assign ones_halved  = (ones > 4'd2) ? {1'b0, ones[3:1]} + 4'd1 : ones;
  assign zeros_halved = (zeros > 4'd2) ? {1'b0, zeros[3:1]} + 4'd1 : zeros;

  always_comb begin
    if (bit_y) begin
      ones_next  = (ones == 4'd15) ? ones : ones + 4'd1;
      zeros_next = zeros_halved;
    end else begin
      ones_next  = ones_halved;
      zeros_next = (zeros == 4'd15) ? zeros : zeros + 4'd1;
    end
  end

  assign next_state = {ones_next, zeros_next};

endmodule
