// Base table channel

module itp_base (
  input clk,
  input reset,
  input scan_en,
  input read_valid,
  input [8:0] read_index,
  output [1:0] entry_ctr,
  output [4:0] entry_region,
  output [15:0] entry_offset,
  input [1:0] write_enable,
  input [6:0] write_row,
  input [1:0] write_slot,
  input [3:0] write_fields,
  input [31:0] write_data
);

  // Keep the slot select for P3
  reg [1:0] p2_select;

  always @(posedge clk) begin
    if (read_valid)
      p2_select <= read_index[1:0];
  end

  // Load the write port registers
  reg [1:0] port_enable;
  reg [6:0] port_row;
  reg [1:0] port_slot;
  reg [3:0] port_fields;
  reg [31:0] port_data;
  wire port_clk;

  always @(posedge clk) begin
    if (reset)
      port_enable <= 2'b00;
    else
      port_enable <= write_enable;
  end

  itp_clock_gate port_gate (
    .clk(clk),
    .enable(|write_enable),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always @(posedge port_clk) begin
    port_row <= write_row;
    port_slot <= write_slot;
    port_fields <= write_fields;
    port_data <= write_data;
  end

  // Expand field mask to the macro word
  wire [31:0] field_mask = {{8{port_fields[3]}}, {2{port_fields[2]}}, port_fields[1], {21{port_fields[0]}}};
  wire [63:0] word_mask = {field_mask & {32{port_slot[1]}}, field_mask & {32{port_slot[0]}}};
  wire [63:0] word_data = {port_data, port_data};

  // Read both macros on one row
  wire [63:0] low_word;
  wire [63:0] high_word;

  itp_sram_128x64 low_macro (
    .clk(clk),
    .read_enable(read_valid),
    .read_addr(read_index[8:2]),
    .read_data(low_word),
    .write_enable(port_enable[0]),
    .write_addr(port_row),
    .write_data(word_data),
    .write_mask(word_mask)
  );

  itp_sram_128x64 high_macro (
    .clk(clk),
    .read_enable(read_valid),
    .read_addr(read_index[8:2]),
    .read_data(high_word),
    .write_enable(port_enable[1]),
    .write_addr(port_row),
    .write_data(word_data),
    .write_mask(word_mask)
  );

  // Select the slot
  wire [63:0] word = p2_select[1] ? high_word : low_word;

  // The base table has no tag or useful bit.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] entry = p2_select[0] ? word[63:32] : word[31:0];
  /* verilator lint_on UNUSEDSIGNAL */

  assign entry_ctr = entry[23:22];
  assign entry_region = entry[20:16];
  assign entry_offset = entry[15:0];

endmodule
