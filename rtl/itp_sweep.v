// Table sweeps and write port arbitration

module itp_sweep #(
  parameter N = 7
) (
  input clk,
  input reset,
  input clear,
  input cmd_aging,
  input monitor_trigger,
  input aging_enable,
  input [N:0] u2_provider,
  input [N:1] u2_allocate,
  input [8:0] u2_provider_index,
  input [3:0] u2_provider_fields,
  input [1:0] u2_provider_ctr,
  input [8:0] u2_allocate_index,
  input [7:0] u2_allocate_tag,
  input [4:0] u2_region,
  input [15:0] u2_offset,
  output reg init_active,
  output table_busy,
  output reg aging_active,
  output count_sweep_drop,
  output count_aging_sweep,
  output [2*N+1:0] write_enable,
  output [7*N+6:0] write_row,
  output [2*N+1:0] write_slot,
  output [4*N+3:0] write_fields,
  output [32*N+31:0] write_data
);

  // Step the init sweep
  reg [6:0] init_row;
  reg init_store;

  always @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_row <= 7'd0;
      init_store <= 1'b0;
    end else begin
      init_store <= init_active;
      if (clear) begin
        init_active <= 1'b1;
        init_row <= 7'd0;
      end else if (init_active) begin
        init_row <= init_row + 7'd1;
        if (init_row == 7'd127)
          init_active <= 1'b0;
      end
    end
  end

  // Keep fetches forced until the last init row is stored, one cycle after it is loaded.
  assign table_busy = init_active | init_store;

  // Claim ports for the current aging row
  reg [6:0] aging_row;
  reg [N:1] pending;
  reg [1:0] blocked_cycles;

  wire [N:0] update_request = u2_provider | {u2_allocate, 1'b0};

  // Take every pending port after three blocked cycles, so that a busy table cannot stall the sweep.
  wire forcing = blocked_cycles == 2'd3;
  wire [N:1] aging_take = {N{aging_active}} & pending & ({N{forcing}} | ~update_request[N:1]);
  wire [N:1] remaining = pending & ~aging_take;
  wire row_done = aging_active & ~(|remaining);

  // Ignore the aging command during an init sweep, which clears the useful bits anyway.
  wire aging_start = ~aging_active & ~init_active & ~clear & (cmd_aging | (monitor_trigger & aging_enable));

  assign count_sweep_drop = aging_active & forcing & (|(pending & update_request[N:1]));
  assign count_aging_sweep = row_done & (aging_row == 7'd127);

  // Step the aging sweep
  always @(posedge clk) begin
    if (reset || clear) begin
      aging_active <= 1'b0;
      aging_row <= 7'd0;
      pending <= {N{1'b0}};
      blocked_cycles <= 2'd0;
    end else if (aging_start) begin
      aging_active <= 1'b1;
      aging_row <= 7'd0;
      pending <= {N{1'b1}};
      blocked_cycles <= 2'd0;
    end else if (row_done) begin
      aging_row <= aging_row + 7'd1;
      pending <= {N{1'b1}};
      blocked_cycles <= 2'd0;
      if (aging_row == 7'd127)
        aging_active <= 1'b0;
    end else if (aging_active) begin
      pending <= remaining;
      blocked_cycles <= blocked_cycles + 2'd1;
    end
  end

  // Compose the write port of each table
  wire [N:0] aging_claim = {aging_take, 1'b0};

  genvar t;

  generate
    for (t = 0; t <= N; t = t + 1) begin : port
      wire sweep_write = init_active | aging_claim[t];
      wire [6:0] sweep_row = init_active ? init_row : aging_row;
      wire [3:0] sweep_fields = init_active ? 4'b1111 : 4'b0010;
      wire update_write = update_request[t] & ~sweep_write;
      wire from_provider = u2_provider[t];
      wire [8:0] index = from_provider ? u2_provider_index : u2_allocate_index;
      wire [1:0] update_ctr = from_provider ? u2_provider_ctr : 2'b00;
      wire [3:0] update_fields = from_provider ? u2_provider_fields : 4'b1111;
      wire [31:0] update_data = {u2_allocate_tag, update_ctr, from_provider, u2_region, u2_offset};

      assign write_enable[2*t +: 2] = sweep_write ? 2'b11 : {update_write & index[1], update_write & ~index[1]};
      assign write_row[7*t +: 7] = sweep_write ? sweep_row : index[8:2];
      assign write_slot[2*t +: 2] = sweep_write ? 2'b11 : {index[0], ~index[0]};
      assign write_fields[4*t +: 4] = sweep_write ? sweep_fields : update_fields;
      assign write_data[32*t +: 32] = sweep_write ? 32'd0 : update_data;
    end
  endgenerate

endmodule
