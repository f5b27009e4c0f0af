// Candidate prefix sums

module spb_admit_prefix
  import spb_pkg::*;
#(
  parameter int CELL_W = 6,
  parameter int HALF_W = 9
) (
  input  logic                          clk,
  input  logic [3:0]                    start_port,
  input  logic [NUM_PORTS-1:0]          cand,
  input  logic [NUM_PORTS*CELL_W-1:0]   cand_cells,
  input  logic [NUM_PORTS*3-1:0]        cand_class,
  output logic [NUM_PORTS*HALF_W-1:0]   ahead_low,
  output logic [NUM_PORTS*HALF_W-1:0]   ahead_high,
  output logic [NUM_PORTS*HALF_W-1:0]   ahead_class_low,
  output logic [NUM_PORTS*HALF_W-1:0]   ahead_class_high
);

  localparam int HALF = NUM_PORTS / 2;

  logic [3:0]        rank [NUM_PORTS];
  logic [CELL_W-1:0] draw [NUM_PORTS];
  logic [2:0]        class_of [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      rank[p] = 4'(p) - start_port;
      draw[p] = cand_cells[CELL_W*p +: CELL_W] & {CELL_W{cand[p]}};
      class_of[p] = cand_class[3*p +: 3];
    end
  end

  // Sum each half of the port range apart, so that each tree has eight terms and fits the cycle. The
  // halves are added when the decision terms are folded.
  logic [HALF_W-1:0] sum_low [NUM_PORTS];
  logic [HALF_W-1:0] sum_high [NUM_PORTS];
  logic [HALF_W-1:0] sum_class_low [NUM_PORTS];
  logic [HALF_W-1:0] sum_class_high [NUM_PORTS];
  logic              ahead;
  logic              same_class;

  always_comb begin
    ahead = 1'b0;
    same_class = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      sum_low[i] = '0;
      sum_high[i] = '0;
      sum_class_low[i] = '0;
      sum_class_high[i] = '0;
      for (int j = 0; j < NUM_PORTS; j++) begin
        ahead = (j != i) && (rank[j] < rank[i]);
        same_class = class_of[j] == class_of[i];
        if (j < HALF) begin
          sum_low[i] = sum_low[i] + HALF_W'(draw[j] & {CELL_W{ahead}});
          sum_class_low[i] = sum_class_low[i] + HALF_W'(draw[j] & {CELL_W{ahead && same_class}});
        end else begin
          sum_high[i] = sum_high[i] + HALF_W'(draw[j] & {CELL_W{ahead}});
          sum_class_high[i] = sum_class_high[i] + HALF_W'(draw[j] & {CELL_W{ahead && same_class}});
        end
      end
    end
  end

  // register the sums
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      ahead_low[HALF_W*p +: HALF_W] <= sum_low[p];
      ahead_high[HALF_W*p +: HALF_W] <= sum_high[p];
      ahead_class_low[HALF_W*p +: HALF_W] <= sum_class_low[p];
      ahead_class_high[HALF_W*p +: HALF_W] <= sum_class_high[p];
    end
  end

endmodule
