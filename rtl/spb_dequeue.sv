// Dequeue control

module spb_dequeue
  import spb_pkg::*;
#(
  parameter int WORD_BITS_USED = 29
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [NUM_CLASSES-1:0]    strict,
  input  logic [8*NUM_CLASSES-1:0]  weight,
  input  logic [NUM_CLASSES-1:0]    frames_one,
  input  logic [NUM_CLASSES-1:0]    frames_two,
  input  logic [NUM_CLASSES-1:0]    frames_arriving,

  input  logic [WORD_BITS_USED-1:0] cand_word,
  input  logic                      cand_tag,
  input  logic                      lane_room,
  input  logic                      read_kill,

  output logic                      read_want,
  output logic [2:0]                read_class,
  output logic                      read_first,
  output logic                      issue,
  output logic [ADDR_BITS-1:0]      read_addr,
  output logic                      read_link,
  output logic                      cell_last,
  output logic [11:0]               cell_len,
  output logic [3:0]                cell_port,
  output logic                      cell_err
);

  // The candidate is the cell to read next. Mid-frame it is the next cell
  // of the same class, at a frame boundary the scheduler's choice.
  logic        cand_valid;
  logic [2:0]  cand_class;
  logic        cand_first;
  logic        cand_new_turn;
  logic [5:0]  remaining;
  logic [11:0] frame_len;
  logic [3:0]  frame_port;
  logic        frame_err;
  logic [5:0]  cells_less_one;

  logic [NUM_CLASSES-1:0] ready_now;
  logic [NUM_CLASSES-1:0] ready_after;
  logic                   now_valid;
  logic [2:0]             now_class;
  logic                   now_new_turn;
  logic                   after_valid;
  logic [2:0]             after_class;
  logic                   after_new_turn;

  assign read_want = cand_valid && lane_room;
  assign issue = read_want && !read_kill;
  assign read_class = cand_class;
  assign read_first = cand_first;
  assign read_addr = cand_word[10:0];
  assign read_link = issue && !cand_tag;

  // take frame data from the first cell's word
  assign cell_len = cand_first ? cand_word[23:12] : frame_len;
  assign cell_port = cand_first ? cand_word[27:24] : frame_port;
  assign cell_err = cand_first ? cand_word[28] : frame_err;
  assign cells_less_one = 6'((cand_word[23:12] - 12'd1) >> 6);
  assign cell_last = cand_first ? cells_less_one == '0 : remaining == 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (issue) begin
      if (cand_first) begin
        remaining <= cells_less_one;
      end else begin
        remaining <= remaining - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && cand_first) begin
      frame_len <= cand_word[23:12];
      frame_port <= cand_word[27:24];
      frame_err <= cand_word[28];
    end
  end

  // Schedule the next frame. A frame spliced in this cycle counts, so
  // that an empty queue loses no cycle.
  assign ready_now = frames_one | frames_arriving;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (cand_valid && cand_first && cand_class == 3'(c)) begin
        ready_after[c] = frames_two[c] || frames_arriving[c];
      end else begin
        ready_after[c] = ready_now[c];
      end
    end
  end

  spb_sched u_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .strict         (strict),
    .weight         (weight),
    .cand_valid     (cand_valid),
    .cand_class     (cand_class),
    .cand_first     (cand_first),
    .cand_new_turn  (cand_new_turn),
    .issue          (issue),
    .ready_now      (ready_now),
    .ready_after    (ready_after),
    .now_valid      (now_valid),
    .now_class      (now_class),
    .now_new_turn   (now_new_turn),
    .after_valid    (after_valid),
    .after_class    (after_class),
    .after_new_turn (after_new_turn)
  );

  // Both choices are ready before the issue decision, which arrives late
  // in the cycle, so it only selects between them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_class <= '0;
      cand_first <= 1'b0;
      cand_new_turn <= 1'b0;
    end else if (issue) begin
      if (cell_last) begin
        cand_valid <= after_valid;
        cand_class <= after_class;
        cand_first <= 1'b1;
        cand_new_turn <= after_new_turn;
      end else begin
        cand_first <= 1'b0;
        cand_new_turn <= 1'b0;
      end
    end else if (!cand_valid || cand_first) begin
      cand_valid <= now_valid;
      cand_class <= now_class;
      cand_first <= 1'b1;
      cand_new_turn <= now_new_turn;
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
  property first_flag_matches;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) issue |-> cand_word[11] == cand_first;
  endproperty
  assert property (first_flag_matches);

endmodule
