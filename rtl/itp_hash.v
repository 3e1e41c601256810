// Fetch index and tag hash

module itp_hash #(
  parameter N = 7
) (
  input clk,
  input reset,
  input scan_en,
  input fetch_valid,
  input [47:0] fetch_addr,
  input [N*9-1:0] fold_index,
  input [N*8-1:0] fold_tag,
  input [N*7-1:0] fold_tag_short,
  input [5:0] fetch_ckpt,
  input fetch_suppress,
  output p1_valid,
  output [N*9-1:0] p1_index,
  output [N*8-1:0] p1_tag,
  output [8:0] p1_base_index,
  output [5:0] p1_ckpt,
  output p1_suppress
);

  reg valid_q;
  reg [8:0] base_index_q;
  reg [5:0] ckpt_q;
  reg suppress_q;
  wire common_clk;

  // Split the address fields
  wire [8:0] index_low = fetch_addr[10:2];
  wire [8:0] index_high = fetch_addr[19:11];
  wire [7:0] tag_low = fetch_addr[9:2];
  wire [7:0] tag_high = fetch_addr[34:27];

  // Stage valid
  always @(posedge clk) begin
    if (reset)
      valid_q <= 1'b0;
    else
      valid_q <= fetch_valid;
  end

  // Base index and checkpoint
  itp_clock_gate common_gate (
    .clk(clk),
    .enable(fetch_valid),
    .test_enable(scan_en),
    .gated_clk(common_clk)
  );

  always @(posedge common_clk) begin
    base_index_q <= index_low;
    ckpt_q <= fetch_ckpt;
    suppress_q <= fetch_suppress;
  end

  // Index and tag of every tagged table
  genvar t;
  generate
    for (t = 0; t < N; t = t + 1) begin : table_hash
      reg [8:0] index_q;
      reg [7:0] tag_q;
      wire table_clk;
      wire [8:0] index_hash = index_low ^ index_high ^ fold_index[9*t +: 9];
      wire [7:0] tag_hash = tag_low ^ tag_high ^ fold_tag[8*t +: 8] ^ {fold_tag_short[7*t +: 7], 1'b0};

      itp_clock_gate gate (
        .clk(clk),
        .enable(fetch_valid),
        .test_enable(scan_en),
        .gated_clk(table_clk)
      );

      always @(posedge table_clk) begin
        index_q <= index_hash;
        tag_q <= tag_hash;
      end

      assign p1_index[9*t +: 9] = index_q;
      assign p1_tag[8*t +: 8] = tag_q;
    end
  endgenerate

  assign p1_valid = valid_q;
  assign p1_base_index = base_index_q;
  assign p1_ckpt = ckpt_q;
  assign p1_suppress = suppress_q;

endmodule
