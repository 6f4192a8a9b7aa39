// Hashed nibble context model with the held slot, state select and next-state update.
module cm_context_model (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        block_start,
  input  logic        clearing,
  input  logic [7:0]  clear_addr,

  input  logic        stage9,
  input  logic        code_bit,
  input  logic [1:0]  nibble_bitpos,

  input  logic        boundary1,
  input  logic        boundary2,
  input  logic        boundary3,
  input  logic        boundary4,
  input  logic        boundary_first,
  input  logic [15:0] lookup,

  output logic [7:0]  read_state
);

  logic         clear;
  logic         nibble_last;
  logic         table_write;
  logic         table_read;
  logic [255:0] table_rdata;
  logic [255:0] table_wdata;
  logic [7:0]   table_addr;

  logic [7:0]   address_q;
  logic [7:0]   check_q;
  logic         slot_index_q;
  logic [7:0]   slot_q [16];               // check byte, then nodes 1 to 15
  logic [127:0] slot_word;
  logic [7:0]   read_state_q;
  (* keep *) logic [3:0] node_update_q;
  (* keep *) logic [2:0] node_select_q;

  assign clear       = reset | block_start | clearing;
  assign nibble_last = nibble_bitpos == 2'd3;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      slot_word[8 * j +: 8] = slot_q[j];
    end
  end

  // TABLE ACCESS
  // The held slot goes back with the other slot of the word, which the
  // macro still holds from the read, since no access comes in between.
  logic held_high;
  logic held_low;
  logic keep_high;
  logic keep_low;

  assign table_write = boundary1 & ~boundary_first;
  assign table_read  = boundary3;
  assign table_addr  = clearing ? clear_addr : address_q;

  assign held_high = slot_index_q & ~clearing;
  assign keep_high = ~slot_index_q & ~clearing;
  assign held_low  = ~slot_index_q & ~clearing;
  assign keep_low  = slot_index_q & ~clearing;

  assign table_wdata[255:128] = ({128{held_high}} & slot_word) | ({128{keep_high}} & table_rdata[255:128]);
  assign table_wdata[127:0]   = ({128{held_low}} & slot_word) | ({128{keep_low}} & table_rdata[127:0]);

  cm_sram_256x256 u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (clearing | table_write | table_read),
    .we      (clearing | table_write),
    .addr    (table_addr),
    .wdata   (table_wdata),
    .rdata   (table_rdata)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      address_q <= 8'd0;
      check_q   <= 8'd0;
    end else if (boundary2) begin
      address_q <= lookup[15:8];
      check_q   <= lookup[7:0];
    end
  end

  // SLOT SELECT
  logic       hit_low;
  logic       hit_high;
  logic [4:0] priority_low;
  logic [4:0] priority_high;
  logic       take_high;
  logic       load_low;
  logic       load_high;
  logic       load_check;
  logic       load_update;

  assign hit_low       = table_rdata[7:0] == check_q;
  assign hit_high      = table_rdata[135:128] == check_q;
  assign priority_low  = {1'b0, table_rdata[15:12]} + {1'b0, table_rdata[11:8]};
  assign priority_high = {1'b0, table_rdata[143:140]} + {1'b0, table_rdata[139:136]};
  assign take_high     = ~hit_low & (hit_high | (priority_high < priority_low));

  // A replaced slot loads neither half and starts from empty states
  assign load_low    = boundary4 & hit_low & ~clear;
  assign load_high   = boundary4 & ~hit_low & hit_high & ~clear;
  assign load_check  = boundary4 & ~clear;
  assign load_update = ~boundary4 & ~clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      slot_index_q <= 1'b0;
    end else if (boundary4) begin
      slot_index_q <= take_high;
    end
  end

  // HELD SLOT
  // One clock gate for each byte. The gates open on reset and on the block
  // clears as well, and the data then is zero.
  logic [7:0] updated_state;
  logic [7:0] slot_next [16];
  logic       slot_enable [16];

  cm_state_table u_state_table (
    .state      (read_state_q),
    .bit_y      (code_bit),
    .next_state (updated_state)
  );

  assign slot_next[0]   = {8{load_check}} & check_q;
  assign slot_enable[0] = clear | boundary4;

  for (genvar j = 1; j < 16; j++) begin : g_node_next
    assign slot_next[j] = ({8{load_low}} & table_rdata[8 * j +: 8])
                        | ({8{load_high}} & table_rdata[128 + 8 * j +: 8])
                        | ({8{load_update}} & updated_state);
    assign slot_enable[j] = clear | boundary4 | (stage9 & (node_update_q == 4'(j)));
  end

  for (genvar j = 0; j < 16; j++) begin : g_slot_byte
    logic       gated_clk;
    logic [7:0] byte_q;

    cm_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_enable[j]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      byte_q <= slot_next[j];
    end

    assign slot_q[j] = byte_q;
  end

  // NODE AND STATE SELECT
  // The node index drives wide selects on both the read and the update
  // side, so each side has its own copy.
  logic [3:0] child;

  assign child = {node_select_q, code_bit};

  always_ff @(posedge clk) begin
    if (clear) begin
      read_state_q <= 8'd0;
    end else if (boundary4) begin
      read_state_q <= ({8{hit_low}} & table_rdata[15:8]) | ({8{~hit_low & hit_high}} & table_rdata[143:136]);
    end else if (stage9 && !nibble_last) begin
      read_state_q <= slot_q[child];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (clear || boundary4) begin
      node_update_q <= 4'd1;
    end else if (stage9 && !nibble_last) begin
      node_update_q <= {node_update_q[2:0], code_bit};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (clear || boundary4) begin
      node_select_q <= 3'd1;
    end else if (stage9 && !nibble_last) begin
      node_select_q <= {node_select_q[1:0], code_bit};
    end
  end

  assign read_state = read_state_q;

endmodule
