// Strict priority and weighted round robin

module spb_sched
  import spb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [NUM_CLASSES-1:0]   strict,
  input  logic [8*NUM_CLASSES-1:0] weight,

  input  logic                     cand_valid,
  input  logic [2:0]               cand_class,
  input  logic                     cand_first,
  input  logic                     cand_new_turn,
  input  logic                     issue,

  input  logic [NUM_CLASSES-1:0]   ready_now,
  input  logic [NUM_CLASSES-1:0]   ready_after,
  output logic                     now_valid,
  output logic [2:0]               now_class,
  output logic                     now_new_turn,
  output logic                     after_valid,
  output logic [2:0]               after_class,
  output logic                     after_new_turn
);

  logic [2:0] turn;
  logic [7:0] sent;
  logic       cand_shared;
  logic       starts_turn;
  logic       counts;
  logic [2:0] turn_after;
  logic [7:0] sent_after;

  // Pick the class of the next frame. Strict classes go first, highest
  // first. Otherwise the class holding the turn keeps it until it has sent
  // its weight in cells, and then the turn moves up to the next class
  // with a frame.
  function automatic logic [4:0] pick(
    input logic [NUM_CLASSES-1:0]   ready,
    input logic [NUM_CLASSES-1:0]   strict_classes,
    input logic [8*NUM_CLASSES-1:0] weights,
    input logic [2:0]               holder,
    input logic [7:0]               holder_sent
  );
    logic [NUM_CLASSES-1:0] urgent;
    logic [NUM_CLASSES-1:0] shared;
    logic [7:0]             holder_weight;
    logic                   valid;
    logic [2:0]             chosen;
    logic                   new_turn;
    urgent = ready & strict_classes;
    shared = ready & ~strict_classes;
    holder_weight = weights[8*holder +: 8];
    if (holder_weight == 8'd0) begin
      holder_weight = 8'd1;
    end
    valid = |ready;
    chosen = '0;
    new_turn = 1'b0;
    if (|urgent) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (urgent[c]) begin
          chosen = 3'(c);
        end
      end
    end else if (shared[holder] && holder_sent < holder_weight) begin
      chosen = holder;
    end else begin
      new_turn = 1'b1;
      for (int offset = NUM_CLASSES; offset >= 1; offset--) begin
        if (shared[3'(holder + 3'(offset))]) begin
          chosen = 3'(holder + 3'(offset));
        end
      end
    end
    return {valid, chosen, new_turn};
  endfunction

  // state after the candidate cell, were it sent
  assign cand_shared = cand_valid && !strict[cand_class];
  assign starts_turn = cand_shared && cand_first && cand_new_turn;
  assign counts = cand_shared && cand_class == turn;
  assign turn_after = starts_turn ? cand_class : turn;

  always_comb begin
    if (starts_turn) begin
      sent_after = 8'd1;
    end else if (counts && sent != 8'hFF) begin
      sent_after = sent + 8'd1;
    end else begin
      sent_after = sent;
    end
  end

  assign {now_valid, now_class, now_new_turn} = pick(ready_now, strict, weight, turn, sent);
  assign {after_valid, after_class, after_new_turn} = pick(ready_after, strict, weight, turn_after, sent_after);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
      sent <= '0;
    end else if (issue) begin
      turn <= turn_after;
      sent <= sent_after;
    end
  end

endmodule
