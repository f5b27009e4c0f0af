// Frame admission and XOFF

module spb_admit
  import spb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // head requests and answers
  input  logic [NUM_PORTS-1:0]              hd_valid,
  input  logic [NUM_PORTS-1:0]              hd_bad,
  input  logic [NUM_PORTS*3-1:0]            hd_class,
  input  logic [NUM_PORTS*6-1:0]            hd_cells,
  output logic [NUM_PORTS-1:0]              adm_valid,
  output logic [NUM_PORTS-1:0]              adm_accept,

  // cell descriptors
  input  logic [NUM_SLICES-1:0]             cd_valid,
  input  logic [NUM_SLICES-1:0]             cd_port,
  input  logic [NUM_SLICES*3-1:0]           cd_class,
  input  logic [NUM_SLICES-1:0]             cd_last,
  input  logic [NUM_SLICES-1:0]             cd_err,
  input  logic [NUM_SLICES*6-1:0]           cd_unused,

  // cell releases
  input  logic                              rel_valid,
  input  logic [3:0]                        rel_port,
  input  logic [2:0]                        rel_class,

  // configuration
  input  logic [NUM_PORTS*COUNT_BITS-1:0]   reserve,
  input  logic [NUM_PORTS*3-1:0]            port_exp,
  input  logic [NUM_CLASSES*3-1:0]          class_exp,
  input  logic [NUM_PORTS*COUNT_BITS-1:0]   pause,
  input  logic [NUM_PORTS*COUNT_BITS-1:0]   resume,
  input  logic                              reserve_check_valid,
  input  logic [3:0]                        reserve_check_port,
  input  logic [COUNT_BITS-1:0]             reserve_check_value,
  output logic                              reserve_check_done,
  output logic                              reserve_ok,

  // status
  output logic [NUM_PORTS-1:0]              xoff_req,
  output logic [NUM_PORTS*COUNT_BITS-1:0]   committed_port,
  output logic [NUM_CLASSES*COUNT_BITS-1:0] committed_class,
  output logic [COUNT_BITS-1:0]             uncommitted,
  output logic [COUNT_BITS-1:0]             shared_pool,
  output logic [NUM_PORTS*STAT_BITS-1:0]    admitted_cnt,
  output logic [NUM_PORTS*STAT_BITS-1:0]    dropped_cnt,
  output logic [NUM_PORTS*STAT_BITS-1:0]    errored_cnt
);

  localparam int CELL_W = 6;
  localparam int AHEAD_W = 9;
  localparam int LONE_W = 6;
  localparam int SUM_W = 10;
  localparam int UNC_W = 13;
  localparam int CALC_W = 19;
  localparam int FREE_ROOM_W = 10;
  localparam int RESERVE_ROOM_W = 6;
  localparam int PORT_ROOM_W = 12;
  localparam int CLASS_ROOM_W = 14;
  localparam int PORT_CREDIT_W = SUM_W + 3;
  localparam int CLASS_CREDIT_W = SUM_W + 4;

  // A threshold count <= 2^exponent x pool is compared with both sides scaled, so that no division is
  // needed. A negative exponent shifts the count left, a positive one shifts the pool left.
  function automatic logic signed [CALC_W-1:0] scale_count(input logic signed [CALC_W-1:0] value,
                                                           input logic [2:0] exponent);
    logic signed [CALC_W-1:0] scaled;
    scaled = value;
    if (exponent[2]) begin
      scaled = value <<< (3'd0 - exponent);
    end
    return scaled;
  endfunction

  function automatic logic signed [CALC_W-1:0] scale_pool(input logic signed [CALC_W-1:0] value,
                                                          input logic [2:0] exponent);
    logic signed [CALC_W-1:0] scaled;
    scaled = value;
    if (!exponent[2]) begin
      scaled = value <<< exponent[1:0];
    end
    return scaled;
  endfunction

  function automatic logic signed [CALC_W-1:0] widen(input logic [COUNT_BITS-1:0] value);
    return $signed(CALC_W'(value));
  endfunction

  // clip the reserve room
  function automatic logic [CALC_W-1:0] clip(input logic signed [CALC_W-1:0] value, input int width);
    logic [CALC_W-1:0] clipped;
    clipped = value;
    if (value < 0) begin
      clipped = '0;
    end else if (value > $signed(CALC_W'((1 << width) - 1))) begin
      clipped = CALC_W'((1 << width) - 1);
    end
    return clipped;
  endfunction

  // Clip a room to what the largest term can ask for, and below to what the largest credit can give back
  // (16 drops of 32 cells, scaled). Every term is at least 1, so a room and credit that sum to 0 refuse.
  function automatic logic signed [CALC_W-1:0] clip_room(input logic signed [CALC_W-1:0] value, input int width);
    logic signed [CALC_W-1:0] clipped;
    clipped = value;
    if (value < -$signed(CALC_W'(1 << width))) begin
      clipped = -$signed(CALC_W'(1 << width));
    end else if (value > $signed(CALC_W'((1 << width) - 1))) begin
      clipped = $signed(CALC_W'((1 << width) - 1));
    end
    return clipped;
  endfunction

  // counters and pool
  logic [COUNT_BITS-1:0]   port_count [NUM_PORTS];
  logic [COUNT_BITS-1:0]   class_count [NUM_CLASSES];
  logic signed [UNC_W-1:0] free_count;
  logic [COUNT_BITS-1:0]   pool;
  logic                    freeze;
  logic [NUM_PORTS*COUNT_BITS-1:0] reserve_q;
  logic [COUNT_BITS-1:0]   settled [NUM_PORTS];

  // Copy the exponents. The fold stage looks its class exponent up a stage early, so the class rooms read a
  // copy one cycle older, which keeps both sides of each compare on the same exponent.
  // The lone check scales its head by the exponents that the rooms were built with, a cycle later.
  logic [2:0] port_exp_q [NUM_PORTS];
  logic [2:0] port_exp_room [NUM_PORTS];
  logic [2:0] class_exp_q [NUM_CLASSES];
  logic [2:0] class_exp_d [NUM_CLASSES];
  logic [2:0] class_exp_room [NUM_CLASSES];

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_exp_q[p] <= port_exp[3*p +: 3];
      port_exp_room[p] <= port_exp_q[p];
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      class_exp_q[c] <= class_exp[3*c +: 3];
      class_exp_d[c] <= class_exp_q[c];
      class_exp_room[c] <= class_exp_d[c];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Rooms

  // Every room is the headroom left for the next decision, less the drops of this one, which are not known
  // in time. The decision and the lone check add them back from the credit registers.
  logic signed [FREE_ROOM_W:0]    room_pool;
  logic [RESERVE_ROOM_W-1:0]      room_reserve [NUM_PORTS];
  logic signed [PORT_ROOM_W:0]    room_port [NUM_PORTS];
  logic signed [CLASS_ROOM_W:0]   room_class [NUM_CLASSES];

  logic [SUM_W-1:0]         judge_total;
  logic [SUM_W-1:0]         judge_class_total [NUM_CLASSES];
  logic [SUM_W-1:0]         class_drop_credit [NUM_CLASSES];
  logic signed [CALC_W-1:0] pool_left;
  logic signed [CALC_W-1:0] class_after [NUM_CLASSES];

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      class_after[c] = widen(class_count[c]) - $signed(CALC_W'(class_drop_credit[c]))
                     + $signed(CALC_W'(judge_class_total[c]));
    end
  end

  // The rooms need no reset, because no head reaches them in the first cycle after reset.
  always_ff @(posedge clk) begin
    room_pool <= (FREE_ROOM_W+1)'(clip_room(pool_left, FREE_ROOM_W));
    for (int p = 0; p < NUM_PORTS; p++) begin
      room_reserve[p] <= RESERVE_ROOM_W'(clip(widen(reserve_q[COUNT_BITS*p +: COUNT_BITS]) - widen(port_count[p]),
                                              RESERVE_ROOM_W));
      room_port[p] <= (PORT_ROOM_W+1)'(clip_room(scale_pool(pool_left, port_exp_q[p])
                                                 - scale_count(widen(port_count[p]), port_exp_q[p]), PORT_ROOM_W));
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      room_class[c] <= (CLASS_ROOM_W+1)'(clip_room(scale_pool(pool_left, class_exp_d[c])
                                                   - scale_count(class_after[c], class_exp_d[c]), CLASS_ROOM_W));
    end
  end

  // add the drops of the last decision, scaled for each compare
  logic [SUM_W-1:0]               credit_pool;
  logic [PORT_CREDIT_W-1:0]       credit_port [NUM_PORTS];
  logic [CLASS_CREDIT_W-1:0]      credit_class [NUM_CLASSES];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      credit_port[p] = PORT_CREDIT_W'(scale_pool($signed(CALC_W'(credit_pool)), port_exp_room[p]));
    end
  end

  logic signed [FREE_ROOM_W+1:0]  pool_total;
  logic signed [PORT_ROOM_W+1:0]  port_total [NUM_PORTS];
  logic signed [CLASS_ROOM_W+1:0] class_total [NUM_CLASSES];

  spb_admit_total #(
    .ROOM_W   (FREE_ROOM_W + 1),
    .CREDIT_W (SUM_W)
  ) u_pool_total (
    .room   (room_pool),
    .credit (credit_pool),
    .total  (pool_total)
  );

  generate
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_total
      spb_admit_total #(
        .ROOM_W   (PORT_ROOM_W + 1),
        .CREDIT_W (PORT_CREDIT_W)
      ) u_total (
        .room   (room_port[p]),
        .credit (credit_port[p]),
        .total  (port_total[p])
      );
    end
    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class_total
      spb_admit_total #(
        .ROOM_W   (CLASS_ROOM_W + 1),
        .CREDIT_W (CLASS_CREDIT_W)
      ) u_total (
        .room   (room_class[c]),
        .credit (credit_class[c]),
        .total  (class_total[c])
      );
    end
  endgenerate

  // The lone check compares its head unscaled, so turn each total into the largest head it takes. A
  // negative exponent divides, rounding down, which keeps the compare exact.
  function automatic logic [LONE_W-1:0] lone_limit(input logic signed [CALC_W-1:0] total, input logic [2:0] exponent);
    logic signed [CALC_W-1:0] scaled;
    logic [LONE_W-1:0]        limit;
    scaled = total;
    if (exponent[2]) begin
      scaled = total >>> (3'd0 - exponent);
    end
    limit = LONE_W'(scaled);
    if (scaled < 0) begin
      limit = '0;
    end else if (scaled > $signed(CALC_W'((1 << LONE_W) - 1))) begin
      limit = '1;
    end
    return limit;
  endfunction

  logic [LONE_W-1:0] lone_room_pool;
  logic [LONE_W-1:0] lone_room_port [NUM_PORTS];
  logic [LONE_W-1:0] lone_room_class [NUM_CLASSES];

  always_comb begin
    lone_room_pool = lone_limit(CALC_W'(pool_total), 3'd0);
    for (int p = 0; p < NUM_PORTS; p++) begin
      lone_room_port[p] = lone_limit(CALC_W'(port_total[p]), port_exp_room[p]);
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      lone_room_class[c] = lone_limit(CALC_W'(class_total[c]), class_exp_room[c]);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Head pipeline

  // register heads at the pins
  logic [NUM_PORTS-1:0] head_valid;
  logic [NUM_PORTS-1:0] head_bad;
  logic [2:0]           head_class [NUM_PORTS];
  logic [CELL_W-1:0]    head_cells [NUM_PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
    end else begin
      head_valid <= hd_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      head_bad[p] <= hd_bad[p];
      head_class[p] <= hd_class[3*p +: 3];
      head_cells[p] <= hd_cells[CELL_W*p +: CELL_W];
    end
  end

  // check each head alone
  logic [LONE_W-1:0]        head_need [NUM_PORTS];
  logic [NUM_PORTS-1:0]     lone_fits_reserve;
  logic [NUM_PORTS-1:0]     lone_fits_shared;
  logic [NUM_PORTS-1:0]     lone_sane;
  logic [NUM_PORTS-1:0]     lone_pass;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      head_need[p] = LONE_W'(head_cells[p]);

      lone_fits_reserve[p] = head_need[p] <= room_reserve[p];

      lone_fits_shared[p] = (head_need[p] <= lone_room_pool)
                          && (head_need[p] <= lone_room_port[p])
                          && (head_need[p] <= lone_room_class[head_class[p]]);

      lone_sane[p] = !head_bad[p] && (head_cells[p] != '0) && (head_cells[p] <= CELL_W'(MAX_FRAME_CELLS));
      lone_pass[p] = head_valid[p] && lone_sane[p] && (lone_fits_reserve[p] || lone_fits_shared[p]);
    end
  end

  // register candidates
  logic [NUM_PORTS-1:0]        cand_valid;
  logic [NUM_PORTS-1:0]        cand;
  logic [NUM_PORTS*3-1:0]      cand_class;
  logic [NUM_PORTS*CELL_W-1:0] cand_cells;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= '0;
      cand <= '0;
    end else begin
      cand_valid <= head_valid;
      cand <= lone_pass;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      cand_class[3*p +: 3] <= head_class[p];
      cand_cells[CELL_W*p +: CELL_W] <= head_cells[p];
    end
  end

  // Rotate the first port of the order every cycle. The ports at or past the start are kept as a mask
  // that is decoded a cycle ahead, which keeps the compare off the prefix sums.
  logic [3:0]           start_port;
  logic [NUM_PORTS-1:0] from_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_port <= '0;
      from_start <= '1;
    end else begin
      start_port <= start_port + 1'b1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        from_start[p] <= 4'(p) >= 4'(start_port + 1'b1);
      end
    end
  end

  // sum the cells of the candidates ahead of each one
  logic [NUM_PORTS*AHEAD_W-1:0] ahead;
  logic [NUM_PORTS*AHEAD_W-1:0] ahead_class;

  spb_admit_prefix #(
    .CELL_W (CELL_W),
    .SUM_W  (AHEAD_W)
  ) u_prefix (
    .clk              (clk),
    .from_start       (from_start),
    .cand             (cand),
    .cand_cells       (cand_cells),
    .cand_class       (cand_class),
    .ahead            (ahead),
    .ahead_class      (ahead_class)
  );

  // Take each candidate's share, the cells by which it would raise its port's claim past the reserve.
  logic [CELL_W-1:0] cand_share [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      cand_share[p] = '0;
      if (cand[p] && (cand_cells[CELL_W*p +: CELL_W] > CELL_W'(room_reserve[p]))) begin
        cand_share[p] = cand_cells[CELL_W*p +: CELL_W] - CELL_W'(room_reserve[p]);
      end
    end
  end

  logic [NUM_PORTS-1:0] sum_valid;
  logic [NUM_PORTS-1:0] sum_cand;
  logic [2:0]           sum_class [NUM_PORTS];
  logic [2:0]           sum_class_exp [NUM_PORTS];
  logic [CELL_W-1:0]    sum_cells [NUM_PORTS];
  logic [CELL_W-1:0]    sum_share [NUM_PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= '0;
      sum_cand <= '0;
    end else begin
      sum_valid <= cand_valid;
      sum_cand <= cand;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      sum_class[p] <= cand_class[3*p +: 3];
      sum_class_exp[p] <= class_exp_q[cand_class[3*p +: 3]];
      sum_cells[p] <= cand_cells[CELL_W*p +: CELL_W];
      sum_share[p] <= cand_share[p];
    end
  end

  // fold the prefix sums into the terms of each compare
  logic [SUM_W-1:0]         fold_ahead [NUM_PORTS];
  logic [SUM_W-1:0]         fold_ahead_class [NUM_PORTS];
  logic [2:0]               fold_class_exp [NUM_PORTS];
  logic signed [CALC_W-1:0] fold_draw [NUM_PORTS];
  logic signed [CALC_W-1:0] fold_port_term [NUM_PORTS];
  logic signed [CALC_W-1:0] fold_class_term [NUM_PORTS];
  logic [CELL_W-1:0]        fold_charge [NUM_PORTS];
  logic [SUM_W-1:0]         fold_total;
  logic [SUM_W-1:0]         fold_share_total;
  logic [SUM_W-1:0]         fold_class_total [NUM_CLASSES];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      fold_ahead[p] = SUM_W'(ahead[AHEAD_W*p +: AHEAD_W]);
      fold_ahead_class[p] = SUM_W'(ahead_class[AHEAD_W*p +: AHEAD_W]);
      fold_class_exp[p] = sum_class_exp[p];
      fold_draw[p] = $signed(CALC_W'(fold_ahead[p])) + $signed(CALC_W'(sum_cells[p]));
      fold_port_term[p] = scale_count($signed(CALC_W'(sum_cells[p])), port_exp_q[p])
                        + scale_pool($signed(CALC_W'(fold_ahead[p])), port_exp_q[p]);
      fold_class_term[p] = scale_count($signed(CALC_W'(fold_ahead_class[p])) + $signed(CALC_W'(sum_cells[p])),
                                       fold_class_exp[p])
                         + scale_pool($signed(CALC_W'(fold_ahead[p])), fold_class_exp[p]);
      fold_charge[p] = sum_cells[p] & {CELL_W{sum_cand[p]}};
    end

    fold_total = '0;
    fold_share_total = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      fold_total = fold_total + SUM_W'(fold_charge[p]);
      fold_share_total = fold_share_total + SUM_W'(sum_share[p]);
    end

    for (int c = 0; c < NUM_CLASSES; c++) begin
      fold_class_total[c] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        fold_class_total[c] = fold_class_total[c] + SUM_W'(fold_charge[p] & {CELL_W{sum_class[p] == 3'(c)}});
      end
    end
  end

  // register decision operands
  logic [NUM_PORTS-1:0]     judge_valid;
  logic [NUM_PORTS-1:0]     judge_cand;
  logic [2:0]               judge_class [NUM_PORTS];
  logic [CELL_W-1:0]        judge_cells [NUM_PORTS];
  logic [SUM_W-1:0]         judge_share_total;
  logic [FREE_ROOM_W-1:0]   judge_draw [NUM_PORTS];
  logic [PORT_ROOM_W-1:0]   judge_port_term [NUM_PORTS];
  logic [CLASS_ROOM_W-1:0]  judge_class_term [NUM_PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judge_valid <= '0;
      judge_cand <= '0;
      judge_total <= '0;
      judge_share_total <= '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        judge_class_total[c] <= '0;
      end
    end else begin
      judge_valid <= sum_valid;
      judge_cand <= sum_cand;
      judge_total <= fold_total;
      judge_share_total <= fold_share_total;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        judge_class_total[c] <= fold_class_total[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      judge_class[p] <= sum_class[p];
      judge_cells[p] <= sum_cells[p];
      judge_draw[p] <= FREE_ROOM_W'(fold_draw[p]);
      judge_port_term[p] <= PORT_ROOM_W'(fold_port_term[p]);
      judge_class_term[p] <= CLASS_ROOM_W'(fold_class_term[p]);
    end
  end

  // Judge every candidate against the rooms and the credits. A reserve head looks at its own reserve alone,
  // because the reserves left unused never exceed the uncommitted cells. The shared branch counts every
  // candidate ahead, dropped or not.
  logic [RESERVE_ROOM_W-1:0] judge_need [NUM_PORTS];
  logic [NUM_PORTS-1:0]     judge_fits_reserve;
  logic [NUM_PORTS-1:0]     judge_fits_shared;
  logic [NUM_PORTS-1:0]     admit;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      judge_need[p] = RESERVE_ROOM_W'(judge_cells[p]);

      judge_fits_reserve[p] = judge_need[p] <= room_reserve[p];

      judge_fits_shared[p] = !freeze
                           && ($signed((FREE_ROOM_W+2)'(judge_draw[p])) <= pool_total)
                           && ($signed((PORT_ROOM_W+2)'(judge_port_term[p])) <= port_total[p])
                           && ($signed((CLASS_ROOM_W+2)'(judge_class_term[p])) <= class_total[judge_class[p]]);

      admit[p] = judge_cand[p] && (judge_fits_reserve[p] || judge_fits_shared[p]);
    end
  end

  // register answers and the candidates to credit back
  logic [NUM_PORTS-1:0] drop_charged;
  logic [CELL_W-1:0]    answer_cells [NUM_PORTS];
  logic [2:0]           answer_class [NUM_PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_valid <= '0;
      adm_accept <= '0;
      drop_charged <= '0;
    end else begin
      adm_valid <= judge_valid;
      adm_accept <= admit;
      drop_charged <= judge_cand & ~admit;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      answer_cells[p] <= judge_cells[p];
      answer_class[p] <= judge_class[p];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Credits

  // Sum the cells of admitted and dropped candidates, and the shares of the dropped ones. A dropped share
  // is taken again from its port's reserve room. A release since the charge can only lower it, and a
  // reserve write falls within the freeze.
  logic [CELL_W-1:0] drop_credit [NUM_PORTS];
  logic [CELL_W-1:0] drop_share [NUM_PORTS];
  logic [SUM_W-1:0]  drop_share_total;
  logic [SUM_W-1:0]  drop_total;
  logic [SUM_W-1:0]  drop_class_total [NUM_CLASSES];

  always_comb begin
    drop_total = '0;
    drop_share_total = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      drop_credit[p] = answer_cells[p] & {CELL_W{drop_charged[p]}};
      drop_total = drop_total + SUM_W'(drop_credit[p]);
      drop_share[p] = (drop_credit[p] > CELL_W'(room_reserve[p])) ? drop_credit[p] - CELL_W'(room_reserve[p]) : '0;
      drop_share_total = drop_share_total + SUM_W'(drop_share[p]);
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      drop_class_total[c] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        drop_class_total[c] = drop_class_total[c] + SUM_W'(drop_credit[p] & {CELL_W{answer_class[p] == 3'(c)}});
      end
    end
  end

  // register cell descriptors at the pins
  logic [NUM_SLICES-1:0] desc_end;
  logic [NUM_SLICES-1:0] desc_port;
  logic [NUM_SLICES-1:0] desc_err;
  logic [2:0]            desc_class [NUM_SLICES];
  logic [CELL_W-1:0]     desc_unused [NUM_SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_end <= '0;
    end else begin
      desc_end <= cd_valid & cd_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      desc_port[s] <= cd_port[s];
      desc_err[s] <= cd_err[s];
      desc_class[s] <= cd_class[3*s +: 3];
      desc_unused[s] <= cd_unused[CELL_W*s +: CELL_W];
    end
  end

  // register releases
  logic       release_valid;
  logic [3:0] release_port;
  logic [2:0] release_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_port <= rel_port;
    release_class <= rel_class;
  end

  // sum unused reservations and releases by port, class and buffer
  logic [CELL_W-1:0]    unused_credit [NUM_SLICES];
  logic [CELL_W-1:0]    unused_port [NUM_PORTS];
  logic [NUM_PORTS-1:0] error_event;
  logic [SUM_W-1:0]     unused_total;
  logic [SUM_W-1:0]     unused_class_total [NUM_CLASSES];

  always_comb begin
    unused_total = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      unused_credit[s] = desc_unused[s] & {CELL_W{desc_end[s]}};
      unused_port[2*s] = unused_credit[s] & {CELL_W{!desc_port[s]}};
      unused_port[2*s+1] = unused_credit[s] & {CELL_W{desc_port[s]}};
      error_event[2*s] = desc_end[s] && desc_err[s] && !desc_port[s];
      error_event[2*s+1] = desc_end[s] && desc_err[s] && desc_port[s];
      unused_total = unused_total + SUM_W'(unused_credit[s]);
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      unused_class_total[c] = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        unused_class_total[c] = unused_class_total[c]
                              + SUM_W'(unused_credit[s] & {CELL_W{desc_class[s] == 3'(c)}});
      end
    end
  end

  // register the sums of unused cells, since the drop sums join them later
  logic [SUM_W-1:0] unused_total_q;
  logic [SUM_W-1:0] unused_class_q [NUM_CLASSES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unused_total_q <= '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        unused_class_q[c] <= '0;
      end
    end else begin
      unused_total_q <= unused_total;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        unused_class_q[c] <= unused_class_total[c];
      end
    end
  end

  // register the credits
  logic [CELL_W:0]   port_credit [NUM_PORTS];
  logic [SUM_W:0]    class_credit [NUM_CLASSES];
  logic [SUM_W+1:0]  free_credit;
  logic [SUM_W-1:0]  free_drop_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_credit <= '0;
      free_drop_credit <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_credit[p] <= '0;
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        class_credit[c] <= '0;
        class_drop_credit[c] <= '0;
      end
    end else begin
      free_credit <= (SUM_W+2)'(unused_total_q) + (SUM_W+2)'(release_valid);
      free_drop_credit <= drop_total;
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_credit[p] <= (CELL_W+1)'(unused_port[p]) + (CELL_W+1)'(release_valid && (release_port == 4'(p)));
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        class_credit[c] <= (SUM_W+1)'(unused_class_q[c]) + (SUM_W+1)'(release_valid && (release_class == 3'(c)));
        class_drop_credit[c] <= drop_class_total[c];
      end
    end
  end

  // Scale the drops of the last decision for the next decision's compares, with the exponents that its
  // rooms are built with.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pool <= '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        credit_class[c] <= '0;
      end
    end else begin
      credit_pool <= drop_share_total;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        credit_class[c] <= CLASS_CREDIT_W'(scale_pool($signed(CALC_W'(drop_share_total)), class_exp_d[c])
                                           + scale_count($signed(CALC_W'(drop_class_total[c])), class_exp_d[c]));
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Counters

  // Charge every candidate at the decision. A dropped candidate is credited back to its port in the next
  // cycle, and to its class and the buffer a cycle later, with the status that they show settled by the
  // credit in between.
  logic [CELL_W-1:0] port_charge [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_charge[p] = judge_cells[p] & {CELL_W{judge_cand[p]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= UNC_W'(NUM_CELLS);
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_count[p] <= '0;
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        class_count[c] <= '0;
      end
    end else begin
      free_count <= free_count - $signed(UNC_W'(judge_total)) + $signed(UNC_W'(free_drop_credit))
                  + $signed(UNC_W'(free_credit));
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_count[p] <= port_count[p] + COUNT_BITS'(port_charge[p]) - COUNT_BITS'(drop_credit[p])
                       - COUNT_BITS'(port_credit[p]);
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        class_count[c] <= class_count[c] + COUNT_BITS'(judge_class_total[c]) - COUNT_BITS'(class_drop_credit[c])
                        - COUNT_BITS'(class_credit[c]);
      end
    end
  end

  // settle each port count by its pending drop credit
  logic [NUM_PORTS*COUNT_BITS-1:0] settled_flat;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      settled[p] = port_count[p] - COUNT_BITS'(drop_credit[p]);
      settled_flat[COUNT_BITS*p +: COUNT_BITS] = settled[p];
    end
  end

  spb_admit_pool #(
    .SUM_W  (SUM_W),
    .POOL_W (CALC_W)
  ) u_pool (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reserve             (reserve),
    .settled             (settled_flat),
    .share_total         (judge_share_total),
    .credit_share        (credit_pool),
    .reserve_check_valid (reserve_check_valid),
    .reserve_check_port  (reserve_check_port),
    .reserve_check_value (reserve_check_value),
    .reserve_check_done  (reserve_check_done),
    .reserve_ok          (reserve_ok),
    .reserve_q           (reserve_q),
    .pool                (pool),
    .pool_left           (pool_left),
    .freeze              (freeze)
  );

  // ---------------------------------------------------------------------------------------------
  // XOFF and status

  // follow the settled count with pause and resume hysteresis
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n) begin
        xoff_req[p] <= 1'b0;
      end else begin
        xoff_req[p] <= (settled[p] > pause[COUNT_BITS*p +: COUNT_BITS])
                    || (xoff_req[p] && !(settled[p] < resume[COUNT_BITS*p +: COUNT_BITS]));
      end
    end
  end

  // show the counters with the drops of the decision before last credited
  logic signed [UNC_W-1:0] free_settled;

  always_comb begin
    committed_port = settled_flat;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      committed_class[COUNT_BITS*c +: COUNT_BITS] = class_count[c] - COUNT_BITS'(class_drop_credit[c]);
    end
    free_settled = free_count + $signed(UNC_W'(free_drop_credit));
    uncommitted = free_settled[UNC_W-1] ? '0 : COUNT_BITS'(free_settled);
    shared_pool = pool;
  end

  spb_admit_stats u_stats (
    .clk          (clk),
    .rst_n        (rst_n),
    .admit_event  (adm_valid & adm_accept),
    .drop_event   (adm_valid & ~adm_accept),
    .error_event  (error_event),
    .admitted_cnt (admitted_cnt),
    .dropped_cnt  (dropped_cnt),
    .errored_cnt  (errored_cnt)
  );

  // ---------------------------------------------------------------------------------------------
  // Assertions

  logic [15:0]              committed_total;
  logic signed [CALC_W-1:0] true_pool;
  logic signed [CALC_W-1:0] copied_pool;

  always_comb begin
    committed_total = '0;
    true_pool = CALC_W'(NUM_CELLS);
    copied_pool = CALC_W'(NUM_CELLS);
    for (int p = 0; p < NUM_PORTS; p++) begin
      committed_total = committed_total + 16'(settled[p]);
      true_pool = true_pool - ((reserve[COUNT_BITS*p +: COUNT_BITS] > settled[p])
                               ? widen(reserve[COUNT_BITS*p +: COUNT_BITS]) : widen(settled[p]));
      copied_pool = copied_pool - ((reserve_q[COUNT_BITS*p +: COUNT_BITS] > settled[p])
                                   ? widen(reserve_q[COUNT_BITS*p +: COUNT_BITS]) : widen(settled[p]));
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

  committed_within_buffer: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    committed_total <= 16'(NUM_CELLS));

  generate
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_exponent_checks
      fold_exponent_matches_room: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
        sum_cand[p] |-> sum_class_exp[p] == class_exp_d[sum_class[p]]);
    end
  endgenerate

  // The credit registers and the rooms' lower clips are sized for 16 drops of 32 cells.
  drop_share_within_bound: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    drop_share_total <= SUM_W'(NUM_PORTS * MAX_FRAME_CELLS));

  start_mask_follows_port: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    from_start == NUM_PORTS'({NUM_PORTS{1'b1}} << start_port));

  shared_pool_not_negative: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    true_pool >= 0);

  shared_pool_conservative: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    (!freeze && (reserve == reserve_q)) |-> (widen(pool) <= copied_pool));

  // A request is answered only if reset stayed released through the whole latency.
  generate
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_checks
      answer_after_latency: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
        ($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)
         && $past(hd_valid[p], ADMIT_LATENCY)) |-> adm_valid[p]);

      answer_only_to_request: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
        adm_valid[p] |-> $past(hd_valid[p], ADMIT_LATENCY));

      bad_head_dropped: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
        ($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)
         && $past(hd_valid[p] && hd_bad[p], ADMIT_LATENCY)) |-> !adm_accept[p]);

      one_request_per_port: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
        hd_valid[p] |-> !(head_valid[p] || cand_valid[p] || sum_valid[p] || judge_valid[p] || adm_valid[p]));

      port_count_no_underflow: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
        (13'(port_count[p]) + 13'(port_charge[p])) >= (13'(drop_credit[p]) + 13'(port_credit[p])));
    end
  endgenerate

endmodule
