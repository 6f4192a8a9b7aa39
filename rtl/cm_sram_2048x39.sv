// Wrapper of the 2048x39 SRAM macro with its clock gated by the chip enable.
module cm_sram_2048x39 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic ce_func;
  logic we_func;
  logic gated_clk;

  // Shifting never reaches the array
  assign ce_func = ce & ~scan_en;
  assign we_func = we & ~scan_en;

  // The macro sees edges only when it is accessed, so rd_out holds between
  // accesses and the clock energy of idle cycles is saved.
  cm_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce_func),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  fakeram7_2048x39 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce_func),
    .we_in   (we_func),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
