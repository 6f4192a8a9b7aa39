// Entry and exit registers of the return ring.
module cm_ring_pipe (
  input  logic         clk,
  input  logic         reset,
  input  logic [287:0] ring_in,
  output logic [287:0] ring_out
);

  logic [287:0] entry_q;
  logic [287:0] exit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_q <= '0;
      exit_q  <= '0;
    end else begin
      entry_q <= ring_in;
      exit_q  <= entry_q;
    end
  end

  // Reset is a clk_ring register, so ring_out still changes only on edges
  assign ring_out = exit_q & {288{~reset}};

endmodule
