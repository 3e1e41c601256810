// Region table

module itp_region (
  input clk,
  input reset,
  input scan_en,
  input clear,
  input [4:0] read_select,
  output [31:0] read_upper,
  output read_valid,
  input search_valid,
  input [31:0] search_upper,
  output [4:0] search_region
);

  integer k;

  reg [4:0] pointer;
  wire [31:0] entry_valid;
  wire [1023:0] entry_upper;

  // Search the valid entries
  wire [31:0] match;
  wire [31:0] lowest_match;
  reg [4:0] match_region;

  genvar e;

  generate
    for (e = 0; e < 32; e = e + 1) begin : search
      assign match[e] = entry_valid[e] & (entry_upper[32*e +: 32] == search_upper);
      if (e == 0) begin : first
        assign lowest_match[e] = match[e];
      end else begin : later
        assign lowest_match[e] = match[e] & ~(|match[e-1:0]);
      end
    end
  endgenerate

  always @(*) begin
    match_region = 5'd0;
    for (k = 0; k < 32; k = k + 1) begin
      match_region = match_region | ({5{lowest_match[k]}} & k[4:0]);
    end
  end

  wire found = |match;
  wire replace = search_valid & ~found;

  assign search_region = found ? match_region : pointer;

  // Advance the replacement pointer
  always @(posedge clk) begin
    if (reset || clear)
      pointer <= 5'd0;
    else if (replace)
      pointer <= pointer + 5'd1;
  end

  // Write or clear each entry
  generate
    for (e = 0; e < 32; e = e + 1) begin : entry
      wire write = replace & (pointer == e);
      wire entry_clk;
      reg valid;
      reg [31:0] upper;

      itp_clock_gate gate (
        .clk(clk),
        .enable(reset | clear | write),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        if (reset || clear) begin
          valid <= 1'b0;
          upper <= 32'd0;
        end else begin
          valid <= 1'b1;
          upper <= search_upper;
        end
      end

      assign entry_valid[e] = valid;
      assign entry_upper[32*e +: 32] = upper;
    end
  endgenerate

  // Read for the prediction
  assign read_upper = entry_upper[32*read_select +: 32];
  assign read_valid = entry_valid[read_select];

endmodule
