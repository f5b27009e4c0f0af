// Uplink lane

module spb_uplink_lane #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 6,
  parameter int CLEAR_BITS = 8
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

  // The output register is the oldest entry and the store holds the
  // rest. The top CLEAR_BITS bits of the output read 0 while it is empty.
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int INDEX_BITS = $clog2(STORE_DEPTH);

  logic [WIDTH-1:0]      store [STORE_DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [STORE_DEPTH-1:0] read_hot;
  logic [$clog2(DEPTH+1)-1:0] stored;
  logic                  pop;
  logic                  store_empty;
  logic                  to_output;
  logic                  to_store;
  logic [WIDTH-1:0]      store_head;
  logic [WIDTH-1:0]      next_out;

  assign pop = up_tready && out_valid;
  assign store_empty = stored == '0;

  // A push goes straight to the output when nothing is ahead of it.
  assign to_output = push && store_empty && (!out_valid || pop);
  assign to_store = push && !to_output;

  always_comb begin
    store_head = '0;
    for (int e = 0; e < STORE_DEPTH; e++) begin
      if (read_hot[e]) begin
        store_head = store_head | store[e];
      end
    end
  end

  always_comb begin
    next_out = store_empty ? push_data : store_head;
    if (store_empty && !push) begin
      next_out[WIDTH-1 -: CLEAR_BITS] = '0;
    end
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data[WIDTH-1 -: CLEAR_BITS] <= '0;
    end else if (!out_valid || pop) begin
      out_valid <= !store_empty || push;
      out_data[WIDTH-1 -: CLEAR_BITS] <= next_out[WIDTH-1 -: CLEAR_BITS];
    end
  end

  if (CLEAR_BITS < WIDTH) begin : g_plain
    always_ff @(posedge clk) begin
      if (!out_valid || pop) begin
        out_data[WIDTH-CLEAR_BITS-1:0] <= next_out[WIDTH-CLEAR_BITS-1:0];
      end
    end
  end

  // Write the store on every push, even one that goes to the output, so
  // that up_tready reaches only the pointers and the output register.
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_index] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (to_store) begin
      if (write_index == INDEX_BITS'(STORE_DEPTH - 1)) begin
        write_index <= '0;
      end else begin
        write_index <= write_index + INDEX_BITS'(1);
      end
    end
  end

  // advance the store on a pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hot <= STORE_DEPTH'(1);
    end else if (pop && !store_empty) begin
      read_hot <= {read_hot[STORE_DEPTH-2:0], read_hot[STORE_DEPTH-1]};
    end
  end

  // Count the store with both sums ready, so that up_tready only selects.
  logic [$bits(stored)-1:0] stored_plus;
  logic [$bits(stored)-1:0] stored_less;

  assign stored_plus = stored + $bits(stored)'(push);
  assign stored_less = stored_plus - $bits(stored)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (store_empty) begin
      stored <= $bits(stored)'(to_store);
    end else begin
      stored <= pop ? stored_less : stored_plus;
    end
  end

  assign count = stored + $bits(count)'(out_valid);

  // checks
  property never_overrun;
    @(posedge clk) disable iff (rst_n !== 1'b1) to_store |-> stored < $bits(stored)'(STORE_DEPTH);
  endproperty
  assert property (never_overrun);

endmodule
