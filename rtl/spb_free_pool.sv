// Free cell pool

module spb_free_pool
  import spb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  write_due,
  input  logic                  read_want,
  input  logic [2:0]            read_bank,
  output logic                  read_kill,
  output logic [ADDR_BITS-1:0]  alloc_addr,

  input  logic                  release_valid,
  input  logic [ADDR_BITS-1:0]  release_addr,

  output logic [COUNT_BITS-1:0] free_cells
);

  // A bank offers up to two reserved rows, taken out of its bitmap, and a
  // spare row found in the cycle before, so that neither the bitmap search
  // nor its update sits behind the late bank choice.
  logic [BANK_ROWS-1:0] free_map [NUM_BANKS];
  logic [NUM_BANKS-1:0] first_valid;
  logic [ROW_BITS-1:0]  first_row [NUM_BANKS];
  logic [NUM_BANKS-1:0] second_valid;
  logic [ROW_BITS-1:0]  second_row [NUM_BANKS];
  logic [NUM_BANKS-1:0] spare_valid;
  logic [ROW_BITS-1:0]  spare_row [NUM_BANKS];
  logic [NUM_BANKS-1:0] found_valid;
  logic [ROW_BITS-1:0]  found_row [NUM_BANKS];
  logic [BANK_ROWS-1:0] search_map [NUM_BANKS];
  logic [NUM_BANKS-1:0] take_spare;
  logic [NUM_BANKS-1:0] alloc_bank_hot;

  logic [2:0] rotate;
  logic [2:0] rotate_count;
  logic       pick_valid;
  logic [2:0] pick_bank;
  logic       other_valid;
  logic [2:0] other_bank;
  logic       conflict;
  logic [2:0] alloc_bank;

  // Find the lowest free row of a bank. The offsets inside all sixteen
  // groups are found beside the group search to keep the path short.
  function automatic logic [ROW_BITS:0] lowest_row(input logic [BANK_ROWS-1:0] map);
    logic [15:0] group_any;
    logic [15:0] group_below;
    logic [3:0]  offset [16];
    logic [ROW_BITS-1:0] row;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |map[16*g +: 16];
      offset[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (map[16*g + i]) begin
          offset[g] = 4'(i);
        end
      end
    end
    group_below = group_any;
    for (int step = 1; step < 16; step = step * 2) begin
      group_below = group_below | (group_below << step);
    end
    group_below = group_below << 1;
    row = '0;
    for (int g = 0; g < 16; g++) begin
      if (group_any[g] && !group_below[g]) begin
        row = row | {4'(g), offset[g]};
      end
    end
    return {|group_any, row};
  endfunction

  // search every bank for a free row other than its spare
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      search_map[b] = free_map[b];
      if (spare_valid[b]) begin
        search_map[b][spare_row[b]] = 1'b0;
      end
      {found_valid[b], found_row[b]} = lowest_row(search_map[b]);
    end
  end

  // choose the preferred bank and the next one after it
  always_comb begin
    pick_valid = 1'b0;
    pick_bank = '0;
    for (int offset = NUM_BANKS - 1; offset >= 0; offset--) begin
      if (first_valid[3'(rotate + 3'(offset))]) begin
        pick_valid = 1'b1;
        pick_bank = 3'(rotate + 3'(offset));
      end
    end
  end

  always_comb begin
    other_valid = 1'b0;
    other_bank = '0;
    for (int offset = NUM_BANKS - 1; offset >= 0; offset--) begin
      if (first_valid[3'(rotate + 3'(offset))] && 3'(rotate + 3'(offset)) != pick_bank) begin
        other_valid = 1'b1;
        other_bank = 3'(rotate + 3'(offset));
      end
    end
  end

  // A read that names the preferred bank pushes the write to the other
  // one. With no other bank left the read waits instead.
  assign conflict = read_want && read_bank == pick_bank;
  assign read_kill = write_due && conflict && !other_valid;
  assign alloc_bank = (conflict && other_valid) ? other_bank : pick_bank;
  assign alloc_addr = {alloc_bank, first_row[alloc_bank]};

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      alloc_bank_hot[b] = write_due && alloc_bank == 3'(b);
    end
  end

  // move the spare into the reserved rows where there is room
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      take_spare[b] = spare_valid[b] && (alloc_bank_hot[b] || !second_valid[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= '0;
      second_valid <= '0;
      spare_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (alloc_bank_hot[b]) begin
          if (second_valid[b]) begin
            second_valid[b] <= spare_valid[b];
          end else begin
            first_valid[b] <= spare_valid[b];
          end
        end else if (!first_valid[b]) begin
          first_valid[b] <= spare_valid[b];
        end else if (!second_valid[b]) begin
          second_valid[b] <= spare_valid[b];
        end
        if (take_spare[b] || !spare_valid[b]) begin
          spare_valid[b] <= found_valid[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (alloc_bank_hot[b]) begin
        if (second_valid[b]) begin
          first_row[b] <= second_row[b];
          second_row[b] <= spare_row[b];
        end else begin
          first_row[b] <= spare_row[b];
        end
      end else if (!first_valid[b]) begin
        first_row[b] <= spare_row[b];
      end else if (!second_valid[b]) begin
        second_row[b] <= spare_row[b];
      end
      if (take_spare[b] || !spare_valid[b]) begin
        spare_row[b] <= found_row[b];
      end
    end
  end

  // update the bitmaps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        free_map[b] <= '1;
      end
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (take_spare[b]) begin
          free_map[b][spare_row[b]] <= 1'b0;
        end
      end
      if (release_valid) begin
        free_map[release_addr[10:8]][release_addr[7:0]] <= 1'b1;
      end
    end
  end

  // Advance the preference one bank a cycle and one more every eighth
  // cycle, so a slice does not land in the same bank every frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= '0;
      rotate_count <= '0;
    end else begin
      rotate_count <= rotate_count + 3'd1;
      if (rotate_count == 3'd7) begin
        rotate <= rotate + 3'd2;
      end else begin
        rotate <= rotate + 3'd1;
      end
    end
  end

  // count free cells
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= COUNT_BITS'(NUM_CELLS);
    end else begin
      free_cells <= free_cells - COUNT_BITS'(write_due) + COUNT_BITS'(release_valid);
    end
  end

  // checks
  property write_finds_cell;
    @(posedge clk) disable iff (!rst_n) write_due |-> pick_valid;
  endproperty
  assert property (write_finds_cell);

  property reserved_rows_differ;
    @(posedge clk) disable iff (!rst_n) (first_valid[alloc_bank] && second_valid[alloc_bank]) |-> first_row[alloc_bank] != second_row[alloc_bank];
  endproperty
  assert property (reserved_rows_differ);

  property released_cell_was_busy;
    @(posedge clk) disable iff (!rst_n) release_valid |-> !free_map[release_addr[10:8]][release_addr[7:0]]
      && !(first_valid[release_addr[10:8]] && first_row[release_addr[10:8]] == release_addr[7:0])
      && !(second_valid[release_addr[10:8]] && second_row[release_addr[10:8]] == release_addr[7:0])
      && !(spare_valid[release_addr[10:8]] && spare_row[release_addr[10:8]] == release_addr[7:0]);
  endproperty
  assert property (released_cell_was_busy);

  property allocated_cell_is_reserved;
    @(posedge clk) disable iff (!rst_n) write_due |-> first_valid[alloc_bank] && !free_map[alloc_bank][first_row[alloc_bank]];
  endproperty
  assert property (allocated_cell_is_reserved);

endmodule
