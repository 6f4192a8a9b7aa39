// Adaptive state map of one context model, with the pending update bypassed into the read.
module cm_state_map (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic [7:0]  clear_addr,
  input  logic        stage1,
  input  logic        stage2,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        stage3,        // nothing happens in stage 3
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        stage4,
  input  logic        update_valid,
  input  logic        bit_y,
  input  logic [3:0]  cfg_sm_limit,
  input  logic [7:0]  read_state,
  output logic [11:0] p12
);

  localparam logic [31:0] CLEARED = 32'h8000_0000;

  logic        [7:0]  read_addr_q;      // state read in this frame
  logic        [7:0]  update_addr_q;    // state read in the previous frame
  logic               hit_q;
  logic        [31:0] entry_q;          // last entry read, after bypass
  logic        [21:0] step_q;
  logic        [9:0]  count_q;
  logic        [31:0] update_q;
  logic        [21:0] probability;
  logic        [9:0]  count;
  logic signed [22:0] delta;
  logic        [21:0] updated;
  logic        [31:0] read_entry;
  logic               bypass;
  logic               memory_ce;
  logic               memory_we;
  logic        [7:0]  memory_addr;
  logic        [31:0] memory_wdata;
  logic        [31:0] memory_rdata;

  // Adaptation shift: 1 + floor(log2(n + 1)), limited by the configuration
  function automatic logic [3:0] adapt_shift(logic [9:0] n, logic [3:0] limit);
    logic [3:0] shift;
    shift = 4'd1;
    for (int b = 1; b < 11; b++) begin
      if ({1'b0, n} >= 11'((1 << b) - 1)) begin
        shift = 4'(b + 1);
      end
    end
    if (shift > limit) begin
      shift = limit;
    end
    return shift;
  endfunction

  assign probability = entry_q[31:10];
  assign count = entry_q[9:0];

  // STAGE 1: read address, bypass compare, update step
  always_comb begin
    if (bit_y) begin
      delta = signed'({1'b0, ~probability});
    end else begin
      delta = -signed'({1'b0, probability});
    end
  end

  always_ff @(posedge clk) begin
    if (stage1) begin
      read_addr_q <= read_state;
      update_addr_q <= read_addr_q;
      hit_q <= read_state == read_addr_q;
      step_q <= 22'(delta >>> adapt_shift(count, cfg_sm_limit));
      if (count == 10'd1023) begin
        count_q <= count;
      end else begin
        count_q <= count + 10'd1;
      end
    end
  end

  // STAGE 2: updated entry and bypass into the read
  assign updated = probability + step_q;
  assign bypass = update_valid & hit_q;

  always_comb begin
    if (bypass) begin
      read_entry = {updated, count_q};
    end else begin
      read_entry = memory_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2) begin
      update_q <= {updated, count_q};
      entry_q <= read_entry;
      p12 <= read_entry[31:20];
    end
  end

  // MEMORY: read in stage 1, write-back in stage 4, clear
  assign memory_ce = ~reset & (clearing | stage1 | (stage4 & update_valid));
  assign memory_we = ~reset & (clearing | (stage4 & update_valid));

  always_comb begin
    if (clearing) begin
      memory_addr = clear_addr;
    end else if (stage4) begin
      memory_addr = update_addr_q;
    end else begin
      memory_addr = read_state;
    end
  end

  assign memory_wdata = clearing ? CLEARED : update_q;

  cm_sram_256x32 u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (memory_ce),
    .we      (memory_we),
    .addr    (memory_addr),
    .wdata   (memory_wdata),
    .rdata   (memory_rdata)
  );

endmodule
