// Free cell pool

module spb_free_pool
  import spb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  write_due,
  input  logic                  read_want,
  input  logic                  read_clash,
  output logic [2:0]            write_bank,
  output logic                  read_kill,
  output logic [ADDR_BITS-1:0]  alloc_addr,

  input  logic                  release_valid,
  input  logic [ADDR_BITS-1:0]  release_addr,

  output logic [COUNT_BITS-1:0] free_cells
);

  // A bank offers up to two reserved rows and a spare found in the cycle
  // before. A row leaves the bitmap when it is found, so the search needs
  // no mask, and the spare moves up only by the registered state, so the
  // late bank choice reaches neither the search nor the bitmap.
  logic [BANK_ROWS-1:0] free_map [NUM_BANKS];
  logic [NUM_BANKS-1:0] first_valid;
  logic [ROW_BITS-1:0]  first_row [NUM_BANKS];
  logic [NUM_BANKS-1:0] second_valid;
  logic [ROW_BITS-1:0]  second_row [NUM_BANKS];
  logic [NUM_BANKS-1:0] spare_valid;
  logic [ROW_BITS-1:0]  spare_row [NUM_BANKS];
  logic [NUM_BANKS-1:0] found_valid;
  logic [ROW_BITS-1:0]  found_row [NUM_BANKS];
  logic [BANK_ROWS-1:0] found_hot [NUM_BANKS];
  logic [NUM_BANKS-1:0] load_spare;
  logic [NUM_BANKS-1:0] alloc_bank_hot;
  logic [NUM_BANKS-1:0] release_bank_hot;
  logic [BANK_ROWS-1:0] release_row_hot;

  logic [2:0] rotate;
  logic [2:0] rotate_lead;
  logic [2:0] rotate_count;
  logic       pick_valid;
  logic [2:0] pick_bank;
  logic       other_valid;
  logic [2:0] other_bank;
  logic       conflict;
  logic [2:0] alloc_bank;

  // Find the lowest free row of a bank, as a row number and as a one-hot
  // vector. Groups of sixteen are searched beside the group choice.
  function automatic logic [BANK_ROWS+ROW_BITS:0] lowest_row(input logic [BANK_ROWS-1:0] map);
    logic [15:0]          group_any;
    logic [15:0]          group_below;
    logic [15:0]          group_first;
    logic [15:0]          bit_below [16];
    logic [15:0]          bit_first [16];
    logic [3:0]           offset [16];
    logic [ROW_BITS-1:0]  row;
    logic [BANK_ROWS-1:0] hot;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |map[16*g +: 16];
      bit_below[g] = map[16*g +: 16];
      for (int step = 1; step < 16; step = step * 2) begin
        bit_below[g] = bit_below[g] | (bit_below[g] << step);
      end
      bit_first[g] = map[16*g +: 16] & ~(bit_below[g] << 1);
      offset[g] = '0;
      for (int i = 0; i < 16; i++) begin
        if (bit_first[g][i]) begin
          offset[g] = offset[g] | 4'(i);
        end
      end
    end
    group_below = group_any;
    for (int step = 1; step < 16; step = step * 2) begin
      group_below = group_below | (group_below << step);
    end
    group_first = group_any & ~(group_below << 1);
    row = '0;
    for (int g = 0; g < 16; g++) begin
      if (group_first[g]) begin
        row = row | {4'(g), offset[g]};
      end
      hot[16*g +: 16] = group_first[g] ? bit_first[g] : 16'h0000;
    end
    return {|group_any, row, hot};
  endfunction

  // search every bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      {found_valid[b], found_row[b], found_hot[b]} = lowest_row(free_map[b]);
    end
  end

  // Find the first three valid banks from the preferred one, on the
  // valid bits turned to start at the preferred bank.
  function automatic logic [11:0] choose(input logic [NUM_BANKS-1:0] valid, input logic [2:0] start);
    logic [NUM_BANKS-1:0] rest;
    logic [NUM_BANKS-1:0] below;
    logic [NUM_BANKS-1:0] hot;
    logic [2:0]           offset;
    logic [11:0]          found;
    rest = NUM_BANKS'({valid, valid} >> start);
    for (int n = 0; n < 3; n++) begin
      below = rest;
      for (int step = 1; step < NUM_BANKS; step = step * 2) begin
        below = below | (below << step);
      end
      hot = rest & ~(below << 1);
      offset = '0;
      for (int i = 0; i < NUM_BANKS; i++) begin
        if (hot[i]) begin
          offset = offset | 3'(i);
        end
      end
      found[4*(2-n) +: 4] = {|hot, offset + start};
      rest = rest & ~hot;
    end
    return found;
  endfunction

  // Choose next cycle's banks now. Only the bank written this cycle can
  // lose its last reserved row, and then the next valid bank moves up, so
  // the late write bank only selects among the first three.
  logic [NUM_BANKS-1:0] stay_valid;
  logic [NUM_BANKS-1:0] may_empty;
  logic [11:0]          ranked;
  logic                 write_empties;
  logic [7:0]           chosen;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      stay_valid[b] = first_valid[b] || spare_valid[b];
      may_empty[b] = !second_valid[b] && !spare_valid[b];
    end
  end

  assign ranked = choose(stay_valid, rotate_lead);
  assign write_empties = |(alloc_bank_hot & may_empty);

  always_comb begin
    if (write_empties && alloc_bank == ranked[10:8]) begin
      chosen = ranked[7:0];
    end else if (write_empties && alloc_bank == ranked[6:4]) begin
      chosen = {ranked[11:8], ranked[3:0]};
    end else begin
      chosen = ranked[11:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_bank <= '0;
      other_valid <= 1'b0;
      other_bank <= '0;
    end else begin
      {pick_valid, pick_bank, other_valid, other_bank} <= chosen;
    end
  end

  // A read that names the preferred bank pushes the write to the other
  // one. With no other bank left the read waits instead.
  assign conflict = read_want && read_clash;
  assign write_bank = pick_bank;
  assign read_kill = write_due && conflict && !other_valid;
  assign alloc_bank = (conflict && other_valid) ? other_bank : pick_bank;
  assign alloc_addr = {alloc_bank, first_row[alloc_bank]};

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      alloc_bank_hot[b] = write_due && alloc_bank == 3'(b);
    end
  end

  // move the spare up when the second reserved row is empty
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      load_spare[b] = !spare_valid[b] || !second_valid[b];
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
            second_valid[b] <= 1'b0;
          end else begin
            first_valid[b] <= spare_valid[b];
          end
        end else if (!first_valid[b]) begin
          first_valid[b] <= spare_valid[b];
        end else if (!second_valid[b]) begin
          second_valid[b] <= spare_valid[b];
        end
        if (load_spare[b]) begin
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
        end else begin
          first_row[b] <= spare_row[b];
        end
      end else if (!first_valid[b]) begin
        first_row[b] <= spare_row[b];
      end else if (!second_valid[b]) begin
        second_row[b] <= spare_row[b];
      end
      if (load_spare[b]) begin
        spare_row[b] <= found_row[b];
      end
    end
  end

  // Decode the release once for all banks. Reset releases every row
  // through the same decoders, so a bitmap bit needs no reset term.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      release_bank_hot[b] = !rst_n || (release_valid && release_addr[10:8] == 3'(b));
    end
    for (int r = 0; r < BANK_ROWS; r++) begin
      release_row_hot[r] = !rst_n || release_addr[7:0] == 8'(r);
    end
  end

  // update the bitmaps
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int r = 0; r < BANK_ROWS; r++) begin
        if (release_bank_hot[b] && release_row_hot[r]) begin
          free_map[b][r] <= 1'b1;
        end else if (load_spare[b] && found_hot[b][r]) begin
          free_map[b][r] <= 1'b0;
        end
      end
    end
  end

  // Advance the preference one bank a cycle and one more every eighth
  // cycle, so a slice does not land in the same bank every frame. The
  // lead copy is a cycle ahead, for the bank choice made a cycle early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= '0;
      rotate_lead <= 3'd1;
      rotate_count <= '0;
    end else begin
      rotate_count <= rotate_count + 3'd1;
      rotate <= rotate_lead;
      rotate_lead <= rotate_count == 3'd6 ? rotate_lead + 3'd2 : rotate_lead + 3'd1;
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

  // Hold the checks off until the reset has been seen for four cycles in a
  // row. Gate-level runs start every register at a random value, and the
  // reset pipeline can read released for its first few cycles.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n && reset_cycles == 3'd4) begin
      checks_on <= 1'b1;
    end
  end

  // checks
  property banks_chosen_ahead;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) {pick_valid, pick_bank, other_valid, other_bank} == choose(first_valid, rotate)[11:4];
  endproperty
  assert property (banks_chosen_ahead);

  property write_finds_cell;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) write_due |-> pick_valid;
  endproperty
  assert property (write_finds_cell);

  property reserved_rows_differ;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) (first_valid[alloc_bank] && second_valid[alloc_bank]) |-> first_row[alloc_bank] != second_row[alloc_bank];
  endproperty
  assert property (reserved_rows_differ);

  property released_cell_was_busy;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) release_valid |-> !free_map[release_addr[10:8]][release_addr[7:0]]
      && !(first_valid[release_addr[10:8]] && first_row[release_addr[10:8]] == release_addr[7:0])
      && !(second_valid[release_addr[10:8]] && second_row[release_addr[10:8]] == release_addr[7:0])
      && !(spare_valid[release_addr[10:8]] && spare_row[release_addr[10:8]] == release_addr[7:0]);
  endproperty
  assert property (released_cell_was_busy);

  property allocated_cell_is_reserved;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) write_due |-> first_valid[alloc_bank] && !free_map[alloc_bank][first_row[alloc_bank]];
  endproperty
  assert property (allocated_cell_is_reserved);

endmodule
