// Candidate prefix sums

module spb_admit_prefix
  import spb_pkg::*;
#(
  parameter int CELL_W = 6,
  parameter int SUM_W = 9
) (
  input  logic                         clk,
  input  logic [NUM_PORTS-1:0]         from_start,
  input  logic [NUM_PORTS-1:0]         cand,
  input  logic [NUM_PORTS*CELL_W-1:0]  cand_cells,
  input  logic [NUM_PORTS*3-1:0]       cand_class,
  output logic [NUM_PORTS*SUM_W-1:0]   ahead,
  output logic [NUM_PORTS*SUM_W-1:0]   ahead_class
);

  logic [CELL_W-1:0]    draw [NUM_PORTS];
  logic [2:0]           class_of [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      draw[p] = cand_cells[CELL_W*p +: CELL_W] & {CELL_W{cand[p]}};
      class_of[p] = cand_class[3*p +: 3];
    end
  end

  // Port j is ahead of port i in the order that starts at start_port. Below i it is ahead unless i
  // lies at or past the start and j does not, above i only if i lies before the start and j does not.
  logic [SUM_W-1:0] sum [NUM_PORTS];
  logic [SUM_W-1:0] sum_class [NUM_PORTS];
  logic             in_front;
  logic             same_class;

  always_comb begin
    in_front = 1'b0;
    same_class = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      sum[i] = '0;
      sum_class[i] = '0;
      for (int j = 0; j < NUM_PORTS; j++) begin
        if (j < i) begin
          in_front = !from_start[i] || from_start[j];
        end else if (j > i) begin
          in_front = !from_start[i] && from_start[j];
        end else begin
          in_front = 1'b0;
        end
        same_class = class_of[j] == class_of[i];
        sum[i] = sum[i] + SUM_W'(draw[j] & {CELL_W{in_front}});
        sum_class[i] = sum_class[i] + SUM_W'(draw[j] & {CELL_W{in_front && same_class}});
      end
    end
  end

  // register the sums
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      ahead[SUM_W*p +: SUM_W] <= sum[p];
      ahead_class[SUM_W*p +: SUM_W] <= sum_class[p];
    end
  end

endmodule
