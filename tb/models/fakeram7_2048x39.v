module fakeram7_2048x39 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [38:0] rd_out;
  input      [10:0] addr_in;
  input             we_in;
  input      [38:0] wd_in;
  input             clk;
  input             ce_in;

  reg [38:0] mem [0:2047];

  // A faulty macro for the bench's test history_fault: every word is read with data bits
  // 0 and 1 flipped, so that every read is uncorrectable. Other tests read it whole.
  reg [38:0]  read_fault = 39'd0;
  reg [255:0] test_name;
  initial
    if ($value$plusargs("test=%s", test_name) && test_name == "history_fault")
      read_fault = 39'h3;

  // Read before write, and rd_out holds while ce_in is low
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in] ^ read_fault;
    end

endmodule
