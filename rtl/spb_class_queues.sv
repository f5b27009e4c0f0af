// Class queues

module spb_class_queues
  import spb_pkg::*;
#(
  parameter int WORD_BITS_USED = 29
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        splice_valid,
  input  logic [2:0]                  splice_class,
  input  logic [5:0]                  splice_cells,
  input  logic [3:0]                  splice_port,
  input  logic [11:0]                 splice_len,
  input  logic                        splice_err,
  input  logic [4*ADDR_BITS-1:0]      splice_head,
  input  logic [4*ADDR_BITS-1:0]      splice_tail,
  output logic [3:0]                  store_valid,
  output logic [4*ADDR_BITS-1:0]      store_addr,
  output logic [4*WORD_BITS_USED-1:0] store_word,
  output logic [3:0]                  store_taken,

  input  logic [2:0]                  clash_bank,
  output logic                        read_clash,
  input  logic [2:0]                  read_class,
  input  logic                        read_first,
  input  logic                        read_issue,
  output logic [WORD_BITS_USED-1:0]   read_word,
  output logic [1:0]                  read_chain,
  output logic                        read_tag,
  output logic [NUM_CLASSES-1:0]      frames_one,
  output logic [NUM_CLASSES-1:0]      frames_two,
  output logic [NUM_CLASSES-1:0]      frames_arriving,

  input  logic                        return_valid,
  input  logic [2:0]                  return_class,
  input  logic [1:0]                  return_chain,
  input  logic [WORD_BITS_USED-1:0]   return_word
);

  // A class queue is striped over four chains. The head registers hold
  // the next unread cell of each chain and the tails the last cell.
  logic [WORD_BITS_USED-1:0] head [NUM_CLASSES][4];
  logic [ADDR_BITS-1:0]      tail [NUM_CLASSES][4];
  logic [COUNT_BITS-1:0]     queued [NUM_CLASSES];
  logic [COUNT_BITS-1:0]     frames [NUM_CLASSES];
  logic [1:0]                read_next [NUM_CLASSES];
  logic [1:0]                write_next [NUM_CLASSES];

  logic [4:0]                count_small [NUM_CLASSES];
  logic [NUM_CLASSES-1:0]    splice_hot;
  logic [NUM_CLASSES-1:0]    read_hot;
  logic [4:0]                splice_count_small;
  logic                      same_class;
  logic [3:0]                behind_read;
  logic                      late_valid;
  logic                      late_issue;
  logic [2:0]                late_class;
  logic [1:0]                late_chain;
  logic [WORD_BITS_USED-1:0] late_word;
  logic [3:0]                active;
  logic [3:0]                to_head;
  logic [1:0]                chain [4];
  logic [WORD_BITS_USED-1:0] word [4];

  // Compare every count with the small values once, ahead of the class
  // multiplexers, to keep the splice and the tag shallow.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int k = 0; k <= 4; k++) begin
        count_small[c][k] = queued[c] <= COUNT_BITS'(k);
      end
      splice_hot[c] = splice_valid && splice_class == 3'(c);
      read_hot[c] = read_issue && read_class == 3'(c);
    end
  end

  // Compare the next cell of every class with the write bank ahead of
  // the class multiplexer, since the bank rule sits on the issue path.
  logic [NUM_CLASSES-1:0] clash;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      clash[c] = head[c][read_next[c]][10:8] == clash_bank;
    end
  end

  assign read_clash = clash[read_class];

  // read the head of the chosen class
  assign read_chain = read_next[read_class];
  assign read_word = head[read_class][read_chain];
  assign read_tag = count_small[read_class][4];

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      frames_one[c] = frames[c] != '0;
      frames_two[c] = frames[c] > COUNT_BITS'(1);
      frames_arriving[c] = splice_valid && splice_class == 3'(c);
    end
  end

  // Judge the splice against the queue as it stands after this cycle's
  // read, so a read issued now counts as done. The read decision comes
  // late, so the word whose predecessor is the cell read now is stored
  // anyway, and one cycle later, once the read is known to have issued,
  // it is taken out of the store and written to the head register. The
  // next read of that chain is at least four cycles away.
  assign same_class = read_class == splice_class;
  assign splice_count_small = count_small[splice_class];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      active[i] = splice_cells > 6'(i);
      to_head[i] = active[i] && splice_count_small[3 - i];
      behind_read[i] = active[i] && same_class && splice_count_small[4 - i] && !splice_count_small[3 - i];
      chain[i] = write_next[splice_class] + 2'(i);
      word[i] = '0;
      word[i][10:0] = splice_head[ADDR_BITS*i +: ADDR_BITS];
      if (i == 0) begin
        word[i][11] = 1'b1;
        word[i][23:12] = splice_len;
        word[i][27:24] = splice_port;
        word[i][28] = splice_err;
      end
      store_valid[i] = splice_valid && active[i] && !to_head[i];
      store_taken[i] = splice_valid && behind_read[i];
      store_addr[ADDR_BITS*i +: ADDR_BITS] = tail[splice_class][chain[i]];
      store_word[WORD_BITS_USED*i +: WORD_BITS_USED] = word[i];
    end
  end

  // hold the word for the head register until the read is known
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
      late_issue <= 1'b0;
    end else begin
      late_valid <= splice_valid && behind_read != '0;
      late_issue <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    late_class <= splice_class;
    for (int i = 0; i < 4; i++) begin
      if (behind_read[i]) begin
        late_chain <= chain[i];
        late_word <= word[i];
      end
    end
  end

  // Form the sums for the splice class and the read class beside the late
  // read, which only picks among them.
  logic [COUNT_BITS-1:0] cells_less;
  logic [COUNT_BITS-1:0] queued_plus;
  logic [COUNT_BITS-1:0] queued_both;
  logic [COUNT_BITS-1:0] queued_less;
  logic [COUNT_BITS-1:0] frames_plus;
  logic [COUNT_BITS-1:0] frames_less;

  assign cells_less = COUNT_BITS'(splice_cells) - COUNT_BITS'(1);
  assign queued_plus = queued[splice_class] + COUNT_BITS'(splice_cells);
  assign queued_both = queued[splice_class] + cells_less;
  assign queued_less = queued[read_class] - COUNT_BITS'(1);
  assign frames_plus = frames[splice_class] + COUNT_BITS'(1);
  assign frames_less = frames[read_class] - COUNT_BITS'(1);

  // update counts and chain pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        queued[c] <= '0;
        frames[c] <= '0;
        read_next[c] <= '0;
        write_next[c] <= '0;
      end
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (splice_hot[c]) begin
          queued[c] <= read_hot[c] ? queued_both : queued_plus;
          frames[c] <= (read_hot[c] && read_first) ? frames[c] : frames_plus;
        end else if (read_hot[c]) begin
          queued[c] <= queued_less;
          frames[c] <= read_first ? frames_less : frames[c];
        end
        if (splice_hot[c]) begin
          write_next[c] <= write_next[c] + splice_cells[1:0];
        end
        if (read_hot[c]) begin
          read_next[c] <= read_next[c] + 2'd1;
        end
      end
    end
  end

  // Write heads from splices and link returns. Each class finds its own
  // splice word by the chain offset, without the class multiplexer.
  logic [1:0] head_offset [NUM_CLASSES][4];
  logic       head_splice [NUM_CLASSES][4];

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int j = 0; j < 4; j++) begin
        head_offset[c][j] = 2'(j) - write_next[c];
        head_splice[c][j] = splice_hot[c] && active[head_offset[c][j]] && count_small[c][3 - head_offset[c][j]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int j = 0; j < 4; j++) begin
        if (head_splice[c][j]) begin
          head[c][j] <= word[head_offset[c][j]];
        end else if (late_valid && late_issue && late_class == 3'(c) && late_chain == 2'(j)) begin
          head[c][j] <= late_word;
        end else if (return_valid && return_class == 3'(c) && return_chain == 2'(j)) begin
          head[c][j] <= return_word;
        end
      end
    end
  end

  // The newest frame cell on each chain becomes its tail.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int q = 0; q < 4; q++) begin
        if (splice_hot[c] && splice_cells > 6'(head_offset[c][q])) begin
          tail[c][q] <= splice_tail[ADDR_BITS*head_offset[c][q] +: ADDR_BITS];
        end
      end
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
  property read_has_cell;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) read_issue |-> queued[read_class] != '0;
  endproperty
  assert property (read_has_cell);

  property frame_start_has_frame;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) (read_issue && read_first) |-> frames[read_class] != '0;
  endproperty
  assert property (frame_start_has_frame);

  property frame_length_matches_cells;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) splice_valid |-> (13'(splice_len) + 13'd63) >> 6 == 13'(splice_cells);
  endproperty
  assert property (frame_length_matches_cells);

  property head_written_once;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) (return_valid && splice_valid && splice_class == return_class)
      |-> !((to_head[0] && chain[0] == return_chain) || (to_head[1] && chain[1] == return_chain)
         || (to_head[2] && chain[2] == return_chain) || (to_head[3] && chain[3] == return_chain));
  endproperty

  property late_head_written_once;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) (late_valid && late_issue && return_valid && return_class == late_class)
      |-> return_chain != late_chain;
  endproperty
  assert property (late_head_written_once);
  assert property (head_written_once);

endmodule
