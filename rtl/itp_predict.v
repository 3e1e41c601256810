// Prediction assembly and output flops

module itp_predict #(
  parameter N = 7
) (
  input clk,
  input reset,
  input scan_en,
  input predict_enable,
  input p3_valid,
  input p3_ready,
  input p3_suppress,
  input [5:0] p3_ckpt,
  input [((N == 8) ? 4 : 3)-1:0] p3_provider,
  input [((N == 8) ? 4 : 3)-1:0] p3_alternate,
  input [1:0] p3_ctr,
  input [4:0] p3_region,
  input [15:0] p3_offset,
  input [4:0] p3_alt_region,
  input [15:0] p3_alt_offset,
  input [N-1:0] p3_useful,
  input [9*N-1:0] p3_index,
  input [8*N-1:0] p3_tag,
  output [4:0] region_select,
  input [31:0] region_upper,
  input region_valid,
  output reg pred_valid,
  output reg pred_hit,
  output reg [47:0] pred_target,
  output reg [18*N+((N == 8) ? 16 : 14):0] pred_meta,
  output reg pred_ready,
  output count_prediction,
  output count_hit
);

  localparam PW = (N == 8) ? 4 : 3;
  localparam M = 18 * N + 2 * PW + 9;

  integer k;

  assign region_select = p3_region;

  // Build hit, target and flags
  wire forced = ~p3_ready;
  wire provider_tagged = p3_provider != {PW{1'b0}};
  wire hit = ~forced & ~p3_suppress & predict_enable & region_valid & (provider_tagged | (p3_ctr != 2'd0));
  wire alternate_differs = ~forced & provider_tagged & ({p3_region, p3_offset} != {p3_alt_region, p3_alt_offset});
  wire [47:0] target = forced ? 48'd0 : {region_upper, p3_offset};

  // Assemble the metadata
  reg [M-1:0] meta;

  always @(*) begin
    for (k = 0; k < N; k = k + 1) begin
      meta[18*k +: 9] = p3_index[9*k +: 9];
      meta[18*k + 9 +: 8] = p3_tag[8*k +: 8];
      meta[18*k + 17] = forced | p3_useful[k];
    end
    meta[18*N +: PW] = forced ? {PW{1'b0}} : p3_provider;
    meta[18*N + PW +: PW] = forced ? {PW{1'b0}} : p3_alternate;
    meta[18*N + 2*PW +: 2] = forced ? 2'd0 : p3_ctr;
    meta[18*N + 2*PW + 2] = alternate_differs;
    meta[18*N + 2*PW + 3 +: 6] = p3_ckpt;
  end

  assign count_prediction = p3_valid;
  assign count_hit = p3_valid & hit;

  // Load the output flops
  wire output_clk;

  always @(posedge clk) begin
    if (reset) begin
      pred_valid <= 1'b0;
      pred_ready <= 1'b0;
    end else begin
      pred_valid <= p3_valid;
      pred_ready <= p3_ready;
    end
  end

  itp_clock_gate output_gate (
    .clk(clk),
    .enable(reset | p3_valid),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always @(posedge output_clk) begin
    if (reset) begin
      pred_hit <= 1'b0;
      pred_target <= 48'd0;
      pred_meta <= {M{1'b0}};
    end else begin
      pred_hit <= hit;
      pred_target <= target;
      pred_meta <= meta;
    end
  end

endmodule
