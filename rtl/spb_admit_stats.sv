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

  logic [NUM_PORTS*3-1:0] events;
  logic [NUM_PORTS*3*STAT_BITS-1:0] counts;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      events[3*p] = admit_event[p];
      events[3*p+1] = drop_event[p];
      events[3*p+2] = error_event[p];
      admitted_cnt[STAT_BITS*p +: STAT_BITS] = counts[STAT_BITS*(3*p) +: STAT_BITS];
      dropped_cnt[STAT_BITS*p +: STAT_BITS] = counts[STAT_BITS*(3*p+1) +: STAT_BITS];
      errored_cnt[STAT_BITS*p +: STAT_BITS] = counts[STAT_BITS*(3*p+2) +: STAT_BITS];
    end
  end

  // Hold each count inverted and count it down. The library's flops give only the inverted output,
  // so the counts then leave without an inverter on every bit.
  for (genvar k = 0; k < NUM_PORTS * 3; k++) begin : g_counter
    logic [STAT_BITS-1:0] count_n;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_n <= '1;
      end else if (events[k]) begin
        count_n <= count_n - 1'b1;
      end
    end

    assign counts[STAT_BITS*k +: STAT_BITS] = ~count_n;
  end

endmodule
