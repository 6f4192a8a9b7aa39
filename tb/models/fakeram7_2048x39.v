module fakeram7_2048x39 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [38:0] rd_out;
  input      [10:0] addr_in;
  input             we_in;
  input      [38:0] wd_in;
  input             clk;
  input             ce_in;

  reg [38:0] mem [0:2047];

  // Read before write, and rd_out holds while ce_in is low
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end

endmodule
