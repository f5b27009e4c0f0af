// Uplink lane

module spb_uplink_lane #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 6,
  parameter int CLEAR_BITS = 8,
  parameter bit REGISTER_HEADS = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       up_tready,
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      store [DEPTH];
  logic [DEPTH-1:0]      write_hot;

  // up_tready reaches the lanes over the whole south edge, so each lane
  // takes it through one gate into a register of its own (popped_q, the
  // last cycle's pop). The read pointer and count stand in registers as they
  // were before that pop, and the pop is applied behind them. The heads
  // with and without the pop are both read from the store, so the pop only
  // selects one. read_hot, stored, out_valid and out_data so equal, in every
  // cycle, those of a lane that takes up_tready straight into its pointer
  // and count: the ports see the same AXI4-Stream handshake, and no cycle is
  // added.
  logic                  popped_q;
  logic [DEPTH-1:0]      read_hot_q;
  logic [COUNT_BITS-1:0] stored_q;
  logic [DEPTH-1:0]      read_hot;
  logic [COUNT_BITS-1:0] stored;
  logic                  pop;
  logic                  valid_kept;
  logic                  valid_next;
  logic [WIDTH-1:0]      data_kept;
  logic [WIDTH-1:0]      data_next;

  // this cycle's pointer, count and valid flag
  assign read_hot = popped_q ? {read_hot_q[DEPTH-2:0], read_hot_q[DEPTH-1]} : read_hot_q;
  assign stored = stored_q - COUNT_BITS'(popped_q);
  assign valid_kept = stored_q != '0;
  assign valid_next = stored_q > COUNT_BITS'(1);
  assign out_valid = popped_q ? valid_next : valid_kept;

  assign pop = up_tready && out_valid;

  // write every push at the write pointer
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && write_hot[e]) begin
        store[e] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hot <= DEPTH'(1);
    end else if (push) begin
      write_hot <= {write_hot[DEPTH-2:0], write_hot[DEPTH-1]};
    end
  end

  // Keep the pop, and the pointer and count before it, the count with this
  // cycle's push added. The count is never 0 behind a pop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_q <= 1'b0;
      read_hot_q <= DEPTH'(1);
      stored_q <= '0;
    end else begin
      popped_q <= pop;
      read_hot_q <= read_hot;
      stored_q <= stored + COUNT_BITS'(push);
    end
  end

  assign count = stored;

  // Read the head at the kept pointer and the one after it. The sideband
  // bits read 0 while the lane is empty, so that tkeep and tuser are 0
  // whenever up_tvalid is low.
  always_comb begin
    data_kept = '0;
    data_next = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_hot_q[e]) begin
        data_kept = data_kept | store[e];
        data_next = data_next | store[(e + 1) % DEPTH];
      end
    end
    if (!valid_kept) begin
      data_kept[WIDTH-1 -: CLEAR_BITS] = '0;
    end
    if (!valid_next) begin
      data_next[WIDTH-1 -: CLEAR_BITS] = '0;
    end
  end

  // Register both heads a cycle ahead, so that out_data leaves through the
  // popped_q select alone. The registers load every cycle and have no reset,
  // which is why they read at the pointer and count of the next cycle, reset
  // included, and take a push that lands on a head.
  if (REGISTER_HEADS) begin : g_heads
    logic [DEPTH-1:0]      head_hot;
    logic [COUNT_BITS-1:0] head_count;
    logic                  kept_written;
    logic                  next_written;
    logic [WIDTH-1:0]      kept_load;
    logic [WIDTH-1:0]      next_load;
    logic [WIDTH-1:0]      head_kept_q;
    logic [WIDTH-1:0]      head_next_q;

    // next cycle's pointer and count
    assign head_hot = rst_n ? read_hot : DEPTH'(1);
    assign head_count = rst_n ? stored + COUNT_BITS'(push) : '0;

    // read both heads
    always_comb begin
      kept_load = '0;
      next_load = '0;
      kept_written = 1'b0;
      next_written = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        if (head_hot[e]) begin
          kept_load = kept_load | store[e];
          next_load = next_load | store[(e + 1) % DEPTH];
          kept_written = kept_written | write_hot[e];
          next_written = next_written | write_hot[(e + 1) % DEPTH];
        end
      end

      // forward the push
      if (push && kept_written) begin
        kept_load = push_data;
      end
      if (push && next_written) begin
        next_load = push_data;
      end

      // clear the sideband of an empty head
      if (head_count == '0) begin
        kept_load[WIDTH-1 -: CLEAR_BITS] = '0;
      end
      if (head_count <= COUNT_BITS'(1)) begin
        next_load[WIDTH-1 -: CLEAR_BITS] = '0;
      end
    end

    always_ff @(posedge clk) begin
      head_kept_q <= kept_load;
      head_next_q <= next_load;
    end

    assign out_data = popped_q ? head_next_q : head_kept_q;
  end else begin : g_reads
    assign out_data = popped_q ? data_next : data_kept;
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
  property never_overrun;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) push |-> (stored < COUNT_BITS'(DEPTH)) || pop;
  endproperty
  assert property (never_overrun);

endmodule
