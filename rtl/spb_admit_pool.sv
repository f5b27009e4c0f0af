// Shared pool and reserve check

module spb_admit_pool
  import spb_pkg::*;
#(
  parameter int SUM_W = 10,
  parameter int POOL_W = 19
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [NUM_PORTS*COUNT_BITS-1:0] reserve,
  input  logic [NUM_PORTS*COUNT_BITS-1:0] settled,
  input  logic [SUM_W-1:0]                share_total,
  input  logic [SUM_W-1:0]                credit_share,
  input  logic                            reserve_check_valid,
  input  logic [3:0]                      reserve_check_port,
  input  logic [COUNT_BITS-1:0]           reserve_check_value,
  output logic                            reserve_check_done,
  output logic                            reserve_ok,
  output logic [NUM_PORTS*COUNT_BITS-1:0] reserve_q,
  output logic [COUNT_BITS-1:0]           pool,
  output logic signed [POOL_W-1:0]        pool_left,
  output logic                            freeze
);

  localparam int CLAIM_W = 16;
  localparam int CHECK_STAGES = 5;
  localparam int CHANGE_STAGES = 7;

  logic [COUNT_BITS-1:0] reserve_in [NUM_PORTS];
  logic [COUNT_BITS-1:0] reserve_copy [NUM_PORTS];
  logic [COUNT_BITS-1:0] settled_in [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      reserve_in[p] = reserve[COUNT_BITS*p +: COUNT_BITS];
      settled_in[p] = settled[COUNT_BITS*p +: COUNT_BITS];
      reserve_q[COUNT_BITS*p +: COUNT_BITS] = reserve_copy[p];
    end
  end

  // copy the reserves and notice a write
  logic reserve_changed;

  always_comb begin
    reserve_changed = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      reserve_changed = reserve_changed || (reserve_in[p] != reserve_copy[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n) begin
        reserve_copy[p] <= '0;
      end else begin
        reserve_copy[p] <= reserve_in[p];
      end
    end
  end

  // claim of each port on the buffer, the larger of its reserve and its cells
  logic [COUNT_BITS-1:0] claim [NUM_PORTS];
  logic [COUNT_BITS-1:0] claim_q [NUM_PORTS];
  logic [CLAIM_W-1:0]    claim_total;
  logic [CLAIM_W-1:0]    claim_sum;

  always_comb begin
    claim_total = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      claim[p] = (reserve_copy[p] > settled_in[p]) ? reserve_copy[p] : settled_in[p];
      claim_total = claim_total + CLAIM_W'(claim_q[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_sum <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        claim_q[p] <= '0;
      end
    end else begin
      claim_sum <= claim_total;
      for (int p = 0; p < NUM_PORTS; p++) begin
        claim_q[p] <= claim[p];
      end
    end
  end

  // The claim sum lags the decisions by three cycles. The shares of every candidate charged since are
  // taken off it and those of the candidates dropped since are given back, each share being the growth of
  // its port's claim, so a frame within its reserve leaves the pool alone. The drops of the last decision
  // are not in yet, and the decision adds them itself.
  logic [SUM_W-1:0]         share_last;
  logic [SUM_W-1:0]         share_older;
  logic signed [POOL_W-1:0] pool_base;
  logic signed [POOL_W-1:0] pool_shown;

  // Restart the pool at the whole buffer, because reset clears every count here and every reserve in the
  // register block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      share_last <= '0;
      share_older <= '0;
      pool_base <= POOL_W'(NUM_CELLS);
      pool_shown <= POOL_W'(NUM_CELLS);
    end else begin
      share_last <= share_total;
      share_older <= share_last;
      pool_base <= POOL_W'(NUM_CELLS) - POOL_W'(claim_sum) - POOL_W'(share_total) - POOL_W'(share_last)
                 - POOL_W'(share_older) + POOL_W'(credit_share);
      pool_shown <= pool_left;
    end
  end

  always_comb begin
    pool_left = pool_base + $signed(POOL_W'(credit_share)) - $signed(POOL_W'(share_total));
  end

  // show the pool with the drops of the decision before last given back
  logic signed [POOL_W-1:0] pool_settled;

  always_comb begin
    pool_settled = pool_shown + $signed(POOL_W'(credit_share));
    pool = pool_settled[POOL_W-1] ? '0 : COUNT_BITS'(pool_settled);
  end

  // Check a reserve write against the pool that the heads see in the cycle after the request, settled by
  // every earlier decision. The shared heads are held from that cycle on, and the drops of the last
  // decision before it are still taken off, so the pool read never stands above S while the check runs.
  // A write that reached the reserves in the cycle of the request or the seven before it may not be in
  // every share yet, and a check that meets one is refused.
  logic [CHECK_STAGES:1]  check_stage;
  logic [CHANGE_STAGES:1] change_stage;
  logic                   check_busy [2:3];
  logic [3:0]             check_port [1:3];
  logic [COUNT_BITS-1:0]  check_value [1:3];
  logic                   check_first_busy;
  logic [COUNT_BITS-1:0]  check_pool [2:3];
  logic [COUNT_BITS-1:0]  check_claim;
  logic [COUNT_BITS-1:0]  check_reserve;
  logic [COUNT_BITS:0]    check_growth;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_stage <= '0;
      change_stage <= '0;
    end else begin
      check_stage <= {check_stage[CHECK_STAGES-1:1], reserve_check_valid};
      change_stage <= {change_stage[CHANGE_STAGES-1:1], reserve_changed};
    end
  end

  always_ff @(posedge clk) begin
    check_port[1] <= reserve_check_port;
    check_value[1] <= reserve_check_value;
    check_first_busy <= (|check_stage[CHECK_STAGES-1:1]) || (|change_stage) || reserve_changed;

    check_port[2] <= check_port[1];
    check_value[2] <= check_value[1];
    check_busy[2] <= check_first_busy;
    check_pool[2] <= pool;

    check_port[3] <= check_port[2];
    check_value[3] <= check_value[2];
    check_busy[3] <= check_busy[2];
    check_pool[3] <= check_pool[2];
    check_claim <= claim_q[check_port[2]];
    check_reserve <= reserve_in[check_port[2]];
  end

  always_comb begin
    check_growth = (check_value[3] > check_claim) ? {1'b0, check_value[3]} - {1'b0, check_claim} : '0;
  end

  // A lowered reserve always fits. A raised one fits if the pool covers its growth and no other write
  // is still on its way into the pool.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_check_done <= 1'b0;
      reserve_ok <= 1'b0;
    end else begin
      reserve_check_done <= check_stage[3];
      reserve_ok <= check_stage[3]
                 && ((check_value[3] <= check_reserve)
                     || (!check_busy[3] && ({1'b0, check_pool[3]} >= check_growth)));
    end
  end

  // Hold shared admissions from a check until the rooms have seen the new reserve. The claims take in a
  // new reserve copy four cycles late, and a share taken from the old copy stands in the rooms for three
  // cycles more. A write lands at most one cycle after the answer.
  assign freeze = (|check_stage) || (|change_stage);

endmodule
