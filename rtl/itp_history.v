// Global history and checkpoints

module itp_history #(
  parameter N = 7
) (
  input clk,
  input reset,
  input scan_en,
  input update_valid,
  input [47:0] update_pc,
  input [47:0] update_target,
  input redirect_valid,
  input [5:0] redirect_ckpt,
  input redirect_taken,
  input [47:0] redirect_pc,
  input [47:0] redirect_target,
  output [N*9-1:0] fold_index,
  output [N*8-1:0] fold_tag,
  output [N*7-1:0] fold_tag_short,
  output [5:0] fetch_ckpt,
  output fetch_suppress,
  output hist_drop
);

  localparam CKW = 28 * N + 8;
  localparam RING_MACROS = (CKW + 45) / 46;
  localparam SLOT_BITS = 46 * RING_MACROS;

  // History length of one table
  function integer history_length;
    input integer tables;
    input integer table_number;
    begin
      history_length = 8;
      case (tables)
        6: begin
          case (table_number)
            2: history_length = 20;
            3: history_length = 52;
            4: history_length = 128;
            5: history_length = 320;
            6: history_length = 800;
            default: history_length = 8;
          endcase
        end
        8: begin
          case (table_number)
            2: history_length = 16;
            3: history_length = 28;
            4: history_length = 56;
            5: history_length = 112;
            6: history_length = 216;
            7: history_length = 416;
            8: history_length = 800;
            default: history_length = 8;
          endcase
        end
        default: begin
          case (table_number)
            2: history_length = 16;
            3: history_length = 36;
            4: history_length = 80;
            5: history_length = 172;
            6: history_length = 372;
            7: history_length = 800;
            default: history_length = 8;
          endcase
        end
      endcase
    end
  endfunction

  // XOR of the nibbles of an address without its low two bits
  function [3:0] nibble_fold;
    input [47:0] value;
    reg [47:0] shifted;
    integer k;
    begin
      shifted = {2'b00, value[47:2]};
      nibble_fold = 4'd0;
      for (k = 0; k < 12; k = k + 1)
        nibble_fold = nibble_fold ^ shifted[4*k +: 4];
    end
  endfunction

  // History group of a taken branch
  function [3:0] history_group;
    input [47:0] branch_pc;
    input [47:0] branch_target;
    reg [3:0] pc_fold;
    reg [3:0] target_fold;
    begin
      pc_fold = nibble_fold(branch_pc);
      target_fold = nibble_fold(branch_target);
      history_group = pc_fold ^ {target_fold[2:0], target_fold[3]};
    end
  endfunction

  // Outgoing group placed into the three folds of one table
  function [23:0] place_group;
    input [3:0] group;
    input integer length;
    integer k;
    begin
      place_group = 24'd0;
      for (k = 0; k < 4; k = k + 1) begin
        place_group[(length + k) % 9] = place_group[(length + k) % 9] ^ group[k];
        place_group[9 + (length + k) % 8] = place_group[9 + (length + k) % 8] ^ group[k];
        place_group[17 + (length + k) % 7] = place_group[17 + (length + k) % 7] ^ group[k];
      end
    end
  endfunction

  reg [7:0] head;
  reg [5:0] ptr;
  reg [31:0] slot_valid;
  reg restore_pending;
  reg restore_from_slot;
  reg [5:0] restore_ckpt;
  reg restore_taken;
  reg [3:0] restore_group;
  reg bypass_hit;
  reg [CKW-1:0] bypass_state;

  wire [CKW-1:0] current_state;
  wire [SLOT_BITS-1:0] ring_data;
  wire [1023:0] history_groups;
  wire pointer_clk;
  wire valid_clk;
  wire redirect_clk;
  wire bypass_clk;

  // Drop updates in the ring-read and restore cycles
  wire update_blocked = redirect_valid | restore_pending;
  wire apply_update = update_valid & ~update_blocked;
  wire [3:0] update_group = history_group(update_pc, update_target);

  assign hist_drop = update_valid & update_blocked;

  // Select the state to restore or keep
  wire take_bypass = restore_pending & restore_from_slot & bypass_hit;
  wire take_ring = restore_pending & restore_from_slot & ~bypass_hit;
  wire [CKW-1:0] base_state = take_bypass ? bypass_state : (take_ring ? ring_data[CKW-1:0] : current_state);
  wire [7:0] base_head = base_state[CKW-1:CKW-8];

  // Decide the group added this cycle
  wire advance = apply_update | (restore_pending & restore_taken);
  wire [3:0] new_group = restore_pending ? restore_group : update_group;
  wire state_load = reset | advance | restore_pending;
  wire [5:0] restore_pointer = restore_ckpt + {5'd0, restore_taken};
  wire [4:0] save_slot = restore_pending ? restore_ckpt[4:0] : ptr[4:0];
  wire [255:0] head_line = 256'd1 << base_head;
  wire [31:0] valid_next = slot_valid | ({31'd0, advance} << save_slot);
  wire [5:0] ptr_next = restore_pending ? restore_pointer : ptr;

  assign fetch_ckpt = restore_pending ? restore_pointer : ptr;
  assign fetch_suppress = restore_pending;
  assign current_state[CKW-1:CKW-8] = head;

  // Head and checkpoint pointer
  itp_clock_gate pointer_gate (
    .clk(clk),
    .enable(state_load),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  always @(posedge pointer_clk) begin
    if (reset) begin
      head <= 8'd0;
      ptr <= 6'd0;
    end
    else begin
      head <= base_head + {7'd0, advance};
      ptr <= restore_pending ? restore_pointer : ptr + 6'd1;
    end
  end

  // Ring slot valid bits
  itp_clock_gate valid_gate (
    .clk(clk),
    .enable(reset | advance),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always @(posedge valid_clk) begin
    if (reset)
      slot_valid <= 32'd0;
    else
      slot_valid <= slot_valid | (32'd1 << save_slot);
  end

  // Redirect held for its restore cycle
  always @(posedge clk) begin
    if (reset) begin
      restore_pending <= 1'b0;
      bypass_hit <= 1'b0;
      restore_from_slot <= 1'b0;
    end
    else begin
      restore_pending <= redirect_valid;
      bypass_hit <= advance & redirect_valid & (save_slot == redirect_ckpt[4:0]);
      restore_from_slot <= valid_next[redirect_ckpt[4:0]] & (redirect_ckpt != ptr_next);
    end
  end

  itp_clock_gate redirect_gate (
    .clk(clk),
    .enable(redirect_valid),
    .test_enable(scan_en),
    .gated_clk(redirect_clk)
  );

  always @(posedge redirect_clk) begin
    restore_ckpt <= redirect_ckpt;
    restore_taken <= redirect_taken;
    restore_group <= history_group(redirect_pc, redirect_target);
  end

  // Keep the save that the ring read missed. The macro returns the old
  // row when a slot is read and written on the same edge.
  itp_clock_gate bypass_gate (
    .clk(clk),
    .enable(reset | (advance & redirect_valid & (save_slot == redirect_ckpt[4:0]))),
    .test_enable(scan_en),
    .gated_clk(bypass_clk)
  );

  always @(posedge bypass_clk) begin
    if (reset)
      bypass_state <= {CKW{1'b0}};
    else
      bypass_state <= base_state;
  end

  // Checkpoint ring
  wire [SLOT_BITS-1:0] save_data = {{(SLOT_BITS-CKW){1'b0}}, base_state};

  genvar macro;
  generate
    for (macro = 0; macro < RING_MACROS; macro = macro + 1) begin : ring
      itp_sram_32x46 bank (
        .clk(clk),
        .read_enable(redirect_valid),
        .read_addr(redirect_ckpt[4:0]),
        .read_data(ring_data[46*macro +: 46]),
        .write_enable(advance),
        .write_addr(save_slot),
        .write_data(save_data[46*macro +: 46]),
        .write_mask({46{1'b1}})
      );
    end
  endgenerate

  // History buffer, gated by pairs of groups
  genvar pair;
  generate
    for (pair = 0; pair < 128; pair = pair + 1) begin : buffer
      reg [3:0] even_group;
      reg [3:0] odd_group;
      wire pair_clk;
      wire write_pair = advance & (head_line[2*pair] | head_line[2*pair+1]);

      itp_clock_gate gate (
        .clk(clk),
        .enable(reset | write_pair),
        .test_enable(scan_en),
        .gated_clk(pair_clk)
      );

      always @(posedge pair_clk) begin
        if (reset) begin
          even_group <= 4'd0;
          odd_group <= 4'd0;
        end
        else if (base_head[0])
          odd_group <= new_group;
        else
          even_group <= new_group;
      end

      assign history_groups[8*pair +: 8] = {odd_group, even_group};
    end
  endgenerate

  // Folded histories of every table
  genvar t;
  generate
    for (t = 1; t <= N; t = t + 1) begin : table_fold
      localparam LENGTH = history_length(N, t);
      localparam AGE = LENGTH / 4;
      localparam BASE = 24 * (t - 1);
      localparam LEAVING = 24 * N + 4 * (t - 1);

      reg [8:0] index_fold;
      reg [7:0] tag_fold;
      reg [6:0] short_fold;
      reg [3:0] outgoing;
      wire fold_clk;

      // Read the group that leaves the window after this one
      wire [7:0] following_position = base_head + 8'd1 - AGE[7:0];
      wire [3:0] following_group = history_groups[{following_position, 2'b00} +: 4];

      // Apply the new group to the base folds. The leaving group comes from
      // the outgoing register or from the checkpoint, so no 256:1 read of the
      // buffer feeds the folds.
      wire [8:0] index_base = base_state[BASE +: 9];
      wire [7:0] tag_base = base_state[BASE+9 +: 8];
      wire [6:0] short_base = base_state[BASE+17 +: 7];
      wire [3:0] outgoing_base = base_state[LEAVING +: 4];
      wire [23:0] placed = place_group(outgoing_base, LENGTH);
      wire [8:0] index_next = {index_base[4:0], index_base[8:5]} ^ {5'd0, new_group} ^ placed[8:0];
      wire [7:0] tag_next = {tag_base[3:0], tag_base[7:4]} ^ {4'd0, new_group} ^ placed[16:9];
      wire [6:0] short_next = {short_base[2:0], short_base[6:3]} ^ {3'd0, new_group} ^ placed[23:17];

      itp_clock_gate gate (
        .clk(clk),
        .enable(state_load),
        .test_enable(scan_en),
        .gated_clk(fold_clk)
      );

      always @(posedge fold_clk) begin
        if (reset) begin
          index_fold <= 9'd0;
          tag_fold <= 8'd0;
          short_fold <= 7'd0;
          outgoing <= 4'd0;
        end
        else if (advance) begin
          index_fold <= index_next;
          tag_fold <= tag_next;
          short_fold <= short_next;
          outgoing <= following_group;
        end
        else begin
          index_fold <= index_base;
          tag_fold <= tag_base;
          short_fold <= short_base;
          outgoing <= outgoing_base;
        end
      end

      assign current_state[BASE +: 9] = index_fold;
      assign current_state[BASE+9 +: 8] = tag_fold;
      assign current_state[BASE+17 +: 7] = short_fold;
      assign current_state[LEAVING +: 4] = outgoing;
      assign fold_index[9*(t-1) +: 9] = index_fold;
      assign fold_tag[8*(t-1) +: 8] = tag_fold;
      assign fold_tag_short[7*(t-1) +: 7] = short_fold;
    end
  endgenerate

endmodule
