// Provider and alternate select

module itp_select #(
  parameter N = 7
) (
  input clk,
  input reset,
  input scan_en,
  input p1_valid,
  input [5:0] p1_ckpt,
  input p1_suppress,
  input table_busy,
  input [N-1:0] table_hit,
  input [2*N-1:0] table_ctr,
  input [N-1:0] table_useful,
  input [5*N-1:0] table_region,
  input [16*N-1:0] table_offset,
  input [1:0] base_ctr,
  input [4:0] base_region,
  input [15:0] base_offset,
  output reg p3_valid,
  output reg p3_ready,
  output reg p3_suppress,
  output reg [5:0] p3_ckpt,
  output reg [((N == 8) ? 4 : 3)-1:0] p3_provider,
  output reg [((N == 8) ? 4 : 3)-1:0] p3_alternate,
  output reg [1:0] p3_ctr,
  output reg [4:0] p3_region,
  output reg [15:0] p3_offset,
  output reg [4:0] p3_alt_region,
  output reg [15:0] p3_alt_offset,
  output reg [N-1:0] p3_useful
);

  localparam PW = (N == 8) ? 4 : 3;

  integer k;

  // Carry fetch control through P2
  reg p2_valid;
  reg p2_ready;
  reg p2_suppress;
  reg [5:0] p2_ckpt;

  always @(posedge clk) begin
    if (reset) begin
      p2_valid <= 1'b0;
      p2_ready <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_ready <= ~table_busy;
    end
  end

  always @(posedge clk) begin
    if (p1_valid) begin
      p2_suppress <= p1_suppress;
      p2_ckpt <= p1_ckpt;
    end
  end

  // Rank the hits one-hot, longest first
  wire [N:1] hits = table_hit;
  wire [N:1] provider_hot;
  wire [N:1] alternate_hot;
  wire [N:1] other_hits = hits & ~provider_hot;
  wire [23*N-1:0] table_fields;

  genvar i;

  generate
    for (i = 1; i <= N; i = i + 1) begin : rank
      wire [1:0] ctr = table_ctr[2*(i-1) +: 2];
      wire [4:0] region = table_region[5*(i-1) +: 5];
      wire [15:0] offset = table_offset[16*(i-1) +: 16];

      assign table_fields[23*(i-1) +: 23] = {ctr, region, offset};

      if (i == N) begin : top
        assign provider_hot[i] = hits[i];
        assign alternate_hot[i] = 1'b0;
      end else begin : lower
        assign provider_hot[i] = hits[i] & ~(|hits[N:i+1]);
        assign alternate_hot[i] = other_hits[i] & ~(|other_hits[N:i+1]);
      end
    end
  endgenerate

  wire provider_base = ~(|hits);
  wire alternate_base = ~(|other_hits);

  // Select provider and alternate fields
  reg [22:0] provider_entry;
  reg [20:0] alternate_entry;
  reg [PW-1:0] provider_number;
  reg [PW-1:0] alternate_number;

  always @(*) begin
    provider_entry = {23{provider_base}} & {base_ctr, base_region, base_offset};
    alternate_entry = {21{alternate_base}} & {base_region, base_offset};
    provider_number = {PW{1'b0}};
    alternate_number = {PW{1'b0}};
    for (k = 1; k <= N; k = k + 1) begin
      provider_entry = provider_entry | ({23{provider_hot[k]}} & table_fields[23*(k-1) +: 23]);
      alternate_entry = alternate_entry | ({21{alternate_hot[k]}} & table_fields[23*(k-1) +: 21]);
      provider_number = provider_number | ({PW{provider_hot[k]}} & k[PW-1:0]);
      alternate_number = alternate_number | ({PW{alternate_hot[k]}} & k[PW-1:0]);
    end
  end

  // Load the P3 registers
  wire p3_clk;

  always @(posedge clk) begin
    if (reset) begin
      p3_valid <= 1'b0;
      p3_ready <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_ready <= p2_ready;
    end
  end

  itp_clock_gate p3_gate (
    .clk(clk),
    .enable(p2_valid),
    .test_enable(scan_en),
    .gated_clk(p3_clk)
  );

  always @(posedge p3_clk) begin
    p3_suppress <= p2_suppress;
    p3_ckpt <= p2_ckpt;
    p3_provider <= provider_number;
    p3_alternate <= alternate_number;
    p3_ctr <= provider_entry[22:21];
    p3_region <= provider_entry[20:16];
    p3_offset <= provider_entry[15:0];
    p3_alt_region <= alternate_entry[20:16];
    p3_alt_offset <= alternate_entry[15:0];
    p3_useful <= table_useful;
  end

endmodule
