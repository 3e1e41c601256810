// Resolve update

module itp_update #(
  parameter N = 7
) (
  input clk,
  input reset,
  input scan_en,
  input u0_valid,
  input [8:0] u0_base_index,
  input [15:0] u0_offset,
  input u0_mispredict,
  input [18*N+((N == 8) ? 16 : 14):0] u0_meta,
  input update_enable,
  input init_active,
  input clear,
  input [7:0] age_thresh,
  output region_search,
  input [4:0] region,
  output monitor_trigger,
  output reg [7:0] monitor,
  output count_update,
  output count_mispredict,
  output count_allocation,
  output count_alloc_failure,
  output count_resolve_drop,
  output reg [N:0] u2_provider,
  output reg [N:1] u2_allocate,
  output reg [8:0] u2_provider_index,
  output reg [3:0] u2_provider_fields,
  output reg [1:0] u2_provider_ctr,
  output reg [8:0] u2_allocate_index,
  output reg [7:0] u2_allocate_tag,
  output reg [4:0] u2_region,
  output reg [15:0] u2_offset
);

  localparam PW = (N == 8) ? 4 : 3;
  localparam SHARED = 18 * N;

  integer k;

  // Decode the metadata
  wire [PW-1:0] provider = u0_meta[SHARED +: PW];
  wire [1:0] confidence = u0_meta[SHARED + 2 * PW +: 2];
  wire alternate_differs = u0_meta[SHARED + 2 * PW + 2];

  reg [N:1] useful;
  reg [N:0] provider_hot;
  reg [N:1] above_provider;

  always @(*) begin
    provider_hot[0] = provider == {PW{1'b0}};
    for (k = 1; k <= N; k = k + 1) begin
      useful[k] = u0_meta[18 * (k - 1) + 17];
      provider_hot[k] = provider == k[PW-1:0];
      above_provider[k] = provider < k[PW-1:0];
    end
  end

  // Pick the lowest free table above the provider
  wire [N:1] free = above_provider & ~useful;
  reg [N:1] allocate_hot;
  reg free_below;

  always @(*) begin
    free_below = 1'b0;
    for (k = 1; k <= N; k = k + 1) begin
      allocate_hot[k] = free[k] & ~free_below;
      free_below = free_below | free[k];
    end
  end

  // Select entry indices and allocation tag
  reg [8:0] provider_index;
  reg [8:0] allocate_index;
  reg [7:0] allocate_tag;

  always @(*) begin
    provider_index = {9{provider_hot[0]}} & u0_base_index;
    allocate_index = 9'd0;
    allocate_tag = 8'd0;
    for (k = 1; k <= N; k = k + 1) begin
      provider_index = provider_index | ({9{provider_hot[k]}} & u0_meta[18 * (k - 1) +: 9]);
      allocate_index = allocate_index | ({9{allocate_hot[k]}} & u0_meta[18 * (k - 1) +: 9]);
      allocate_tag = allocate_tag | ({8{allocate_hot[k]}} & u0_meta[18 * (k - 1) + 9 +: 8]);
    end
  end

  // Apply or drop the resolve
  wire applied = u0_valid & ~init_active & update_enable;
  wire wrong = applied & u0_mispredict;
  wire confidence_zero = confidence == 2'd0;
  wire allocate = wrong & (|free);
  wire allocate_failure = wrong & ~(|free) & above_provider[N];

  assign count_update = applied;
  assign count_mispredict = wrong;
  assign count_allocation = allocate;
  assign count_alloc_failure = allocate_failure;
  assign count_resolve_drop = u0_valid & ~applied;

  // Rewrite the provider entry
  reg [1:0] new_ctr;

  always @(*) begin
    if (!u0_mispredict)
      new_ctr = (confidence == 2'd3) ? 2'd3 : confidence + 2'd1;
    else if (!confidence_zero)
      new_ctr = confidence - 2'd1;
    else
      new_ctr = {1'b0, provider_hot[0]};
  end

  wire set_useful = ~u0_mispredict & alternate_differs & ~provider_hot[0];
  wire replace_target = u0_mispredict & confidence_zero;
  wire [3:0] provider_fields = {1'b0, 1'b1, set_useful, replace_target};

  assign region_search = wrong & (((|provider_hot) & confidence_zero) | (|free));

  // Update the allocation monitor
  wire [7:0] monitor_up = (monitor == 8'hff) ? 8'hff : monitor + 8'd1;
  wire [7:0] monitor_down = (monitor == 8'h00) ? 8'h00 : monitor - 8'd1;

  // Trigger at or above the threshold, so that a threshold lowered under the monitor still acts.
  assign monitor_trigger = allocate_failure & (age_thresh != 8'd0) & (monitor_up >= age_thresh);

  always @(posedge clk) begin
    if (reset || clear || monitor_trigger)
      monitor <= 8'd0;
    else if (allocate_failure)
      monitor <= monitor_up;
    else if (allocate)
      monitor <= monitor_down;
  end

  // Register the U2 write requests
  always @(posedge clk) begin
    if (reset) begin
      u2_provider <= {(N + 1){1'b0}};
      u2_allocate <= {N{1'b0}};
    end else begin
      u2_provider <= {(N + 1){applied}} & provider_hot;
      u2_allocate <= {N{allocate}} & allocate_hot;
    end
  end

  // Load the entry data of applied resolves
  wire u2_clk;

  itp_clock_gate u2_gate (
    .clk(clk),
    .enable(applied),
    .test_enable(scan_en),
    .gated_clk(u2_clk)
  );

  always @(posedge u2_clk) begin
    u2_provider_index <= provider_index;
    u2_provider_fields <= provider_fields;
    u2_provider_ctr <= new_ctr;
    u2_allocate_index <= allocate_index;
    u2_allocate_tag <= allocate_tag;
    u2_region <= region;
    u2_offset <= u0_offset;
  end

endmodule
