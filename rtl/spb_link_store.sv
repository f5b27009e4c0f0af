// Pending link store

module spb_link_store
  import spb_pkg::*;
#(
  parameter int COLUMNS = 6,
  parameter int ROWS = 12,
  parameter int WORD_BITS_USED = 29
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [4:0]                  insert_valid,
  input  logic [5*ADDR_BITS-1:0]      insert_addr,
  input  logic [5*WORD_BITS_USED-1:0] insert_word,
  input  logic [3:0]                  cancel,

  input  logic                        lookup_valid,
  input  logic [ADDR_BITS-1:0]        lookup_addr,
  output logic                        lookup_hit,
  output logic [WORD_BITS_USED-1:0]   lookup_word,

  input  logic                        read_valid,
  input  logic [2:0]                  read_bank,
  output logic [1:0]                  drain_offer,
  output logic [1:0]                  drain_taken,
  output logic [5:0]                  drain_bank,
  output logic [2*ROW_BITS-1:0]       drain_row,
  output logic [2*WORD_BITS_USED-1:0] drain_word
);

  // Entry e sits in column e mod COLUMNS. Each column takes at most one
  // word a cycle, so an entry has a single write source.
  localparam int DEPTH = COLUMNS * ROWS;
  localparam int LEVEL_BITS = $clog2(ROWS);

  logic [DEPTH-1:0]          entry_valid;
  logic [ADDR_BITS-1:0]      entry_addr [DEPTH];
  logic [WORD_BITS_USED-1:0] entry_word [DEPTH];

  logic [COLUMNS-1:0]        start_hot;
  logic [2:0]                start_rank [COLUMNS][COLUMNS];
  logic [COLUMNS-1:0]        column_open;
  logic [2:0]                word_rank [5];
  logic [2:0]                word_count;
  logic [2:0]                column_rank [COLUMNS];
  logic [COLUMNS-1:0]        column_take;
  logic [2:0]                open_count;
  logic [DEPTH-1:0]          insert_hot;
  logic [ADDR_BITS-1:0]      column_addr [COLUMNS];
  logic [WORD_BITS_USED-1:0] column_word [COLUMNS];
  logic [LEVEL_BITS-1:0]     free_row [COLUMNS];
  logic [4:0]                stage_valid;
  logic [ADDR_BITS-1:0]      stage_addr [5];
  logic [WORD_BITS_USED-1:0] stage_word [5];
  logic [4:0]                stage_keep;

  logic [DEPTH-1:0]          hit_hot;

  logic                      plan_valid [2];
  logic [DEPTH-1:0]          plan_hot [2];
  logic [2:0]                plan_bank [2];
  logic [ROW_BITS-1:0]       plan_row [2];
  logic [WORD_BITS_USED-1:0] plan_word [2];
  logic [DEPTH-1:0]          eligible [2];
  logic [DEPTH-1:0]          next_hot [2];
  logic [DEPTH-1:0]          remove_hot;

  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] below;
    below = bits;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~(below << 1);
  endfunction

  // Hold the new words for a cycle, so that the splice decision and the
  // entry choice sit in different cycles. A cancelled word never enters
  // the store. The lookup cannot want a word held here: a splice word
  // names a chain tail, and a read of a tail is tagged, while a cell link
  // names a cell of a frame not yet spliced.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 5; w++) begin
      stage_addr[w] <= insert_addr[ADDR_BITS*w +: ADDR_BITS];
      stage_word[w] <= insert_word[WORD_BITS_USED*w +: WORD_BITS_USED];
    end
  end

  assign stage_keep = stage_valid & ~{1'b0, cancel};

  // rank the kept words in order
  always_comb begin
    word_count = '0;
    for (int w = 0; w < 5; w++) begin
      word_rank[w] = word_count;
      word_count = word_count + 3'(stage_keep[w]);
    end
  end

  // Deal the words to open columns in turn, from a start column that
  // moves on every cycle. Word and column ranks are found side by side,
  // and each column takes the word of its own rank.
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_open[c] = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        column_open[c] = column_open[c] || !entry_valid[COLUMNS*r + c];
      end
    end
    for (int start = 0; start < COLUMNS; start++) begin
      open_count = '0;
      for (int offset = 0; offset < COLUMNS; offset++) begin
        start_rank[start][(start + offset) % COLUMNS] = column_open[(start + offset) % COLUMNS] ? open_count : 3'd7;
        open_count = open_count + 3'(column_open[(start + offset) % COLUMNS]);
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      column_rank[c] = '0;
      for (int start = 0; start < COLUMNS; start++) begin
        if (start_hot[start]) begin
          column_rank[c] = column_rank[c] | start_rank[start][c];
        end
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      column_take[c] = column_rank[c] < word_count;
      column_addr[c] = '0;
      column_word[c] = '0;
      for (int w = 0; w < 5; w++) begin
        if (stage_keep[w] && word_rank[w] == column_rank[c]) begin
          column_addr[c] = column_addr[c] | stage_addr[w];
          column_word[c] = column_word[c] | stage_word[w];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_hot <= COLUMNS'(1);
    end else begin
      start_hot <= {start_hot[COLUMNS-2:0], start_hot[COLUMNS-1]};
    end
  end

  // write each taking column at its lowest free row
  always_comb begin
    insert_hot = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      free_row[c] = '0;
      for (int r = ROWS - 1; r >= 0; r--) begin
        if (!entry_valid[COLUMNS*r + c]) begin
          free_row[c] = LEVEL_BITS'(r);
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        insert_hot[COLUMNS*r + c] = column_take[c] && free_row[c] == LEVEL_BITS'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (insert_hot[COLUMNS*r + c]) begin
          entry_addr[COLUMNS*r + c] <= column_addr[c];
          entry_word[COLUMNS*r + c] <= column_word[c];
        end
      end
    end
  end

  // look up a word still pending for a link read
  always_comb begin
    lookup_word = '0;
    for (int e = 0; e < DEPTH; e++) begin
      hit_hot[e] = lookup_valid && entry_valid[e] && entry_addr[e] == lookup_addr;
      if (hit_hot[e]) begin
        lookup_word = lookup_word | entry_word[e];
      end
    end
  end

  assign lookup_hit = |hit_hot;


  // Plan next cycle's writes, one for banks 0 to 3 and one for banks 4 to
  // 7. Entries planned for this cycle are left out, so a write that the
  // read blocks now is tried again a cycle later.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      for (int e = 0; e < DEPTH; e++) begin
        eligible[side][e] = entry_valid[e] && !plan_hot[0][e] && !plan_hot[1][e] && entry_addr[e][10] == 1'(side);
      end
      next_hot[side] = lowest(eligible[side]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int side = 0; side < 2; side++) begin
        plan_valid[side] <= 1'b0;
        plan_hot[side] <= '0;
      end
    end else begin
      for (int side = 0; side < 2; side++) begin
        plan_valid[side] <= |eligible[side];
        plan_hot[side] <= next_hot[side];
      end
    end
  end

  // Read the planned entries. An entry that went since it was planned
  // cannot have been written again, so the words read are its own.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      plan_bank[side] = '0;
      plan_row[side] = '0;
      plan_word[side] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (plan_hot[side][e]) begin
          plan_bank[side] = plan_bank[side] | entry_addr[e][10:8];
          plan_row[side] = plan_row[side] | entry_addr[e][7:0];
          plan_word[side] = plan_word[side] | entry_word[e];
        end
      end
    end
  end

  // Offer a planned write unless its entry went. The slice command drops
  // the offer when the dequeue reads that macro, and the entry then stays.
  // A word taken by the lookup in the same cycle is written all the same,
  // which is harmless because the read it serves is already at the macro.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      drain_offer[side] = plan_valid[side] && |(entry_valid & plan_hot[side]);
      drain_taken[side] = drain_offer[side] && !(read_valid && read_bank == plan_bank[side]);
      drain_bank[3*side +: 3] = plan_bank[side];
      drain_row[ROW_BITS*side +: ROW_BITS] = plan_row[side];
      drain_word[WORD_BITS_USED*side +: WORD_BITS_USED] = plan_word[side];
    end
  end

  // retire written and bypassed entries
  always_comb begin
    remove_hot = hit_hot;
    for (int side = 0; side < 2; side++) begin
      if (drain_taken[side]) begin
        remove_hot = remove_hot | plan_hot[side];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~remove_hot) | insert_hot;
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
  logic [4:0] stage_hit;

  always_comb begin
    for (int w = 0; w < 5; w++) begin
      stage_hit[w] = lookup_valid && stage_valid[w] && stage_addr[w] == lookup_addr;
    end
  end

  property lookup_misses_stage;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) stage_hit == '0;
  endproperty
  assert property (lookup_misses_stage);

  property store_never_fills;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) word_count <= open_count && !(&(entry_valid | insert_hot));
  endproperty
  assert property (store_never_fills);

  property one_pending_word_per_cell;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) $onehot0(hit_hot);
  endproperty
  assert property (one_pending_word_per_cell);

endmodule
