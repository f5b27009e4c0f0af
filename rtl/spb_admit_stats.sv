// Admission frame counters

module spb_admit_stats
  import spb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [NUM_PORTS-1:0]           admit_event,
  input  logic [NUM_PORTS-1:0]           drop_event,
  input  logic [NUM_PORTS-1:0]           error_event,
  output logic [NUM_PORTS*STAT_BITS-1:0] admitted_cnt,
  output logic [NUM_PORTS*STAT_BITS-1:0] dropped_cnt,
  output logic [NUM_PORTS*STAT_BITS-1:0] errored_cnt
);

  logic [STAT_BITS-1:0] admitted [NUM_PORTS];
  logic [STAT_BITS-1:0] dropped [NUM_PORTS];
  logic [STAT_BITS-1:0] errored [NUM_PORTS];

  // count frames, wrapping at 2^32
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n) begin
        admitted[p] <= '0;
        dropped[p] <= '0;
        errored[p] <= '0;
      end else begin
        if (admit_event[p]) begin
          admitted[p] <= admitted[p] + 1'b1;
        end
        if (drop_event[p]) begin
          dropped[p] <= dropped[p] + 1'b1;
        end
        if (error_event[p]) begin
          errored[p] <= errored[p] + 1'b1;
        end
      end
    end
  end

  // flatten
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      admitted_cnt[STAT_BITS*p +: STAT_BITS] = admitted[p];
      dropped_cnt[STAT_BITS*p +: STAT_BITS] = dropped[p];
      errored_cnt[STAT_BITS*p +: STAT_BITS] = errored[p];
    end
  end

endmodule
