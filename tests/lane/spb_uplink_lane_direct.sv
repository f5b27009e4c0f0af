// Uplink lane with up_tready into its pointer and count

module spb_uplink_lane_direct #(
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

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      store [DEPTH];
  logic [DEPTH-1:0]      write_hot;
  logic [DEPTH-1:0]      read_hot;
  logic [COUNT_BITS-1:0] stored;
  logic                  pop;
  logic [WIDTH-1:0]      head;

  // Only the read pointer, the count and the valid flag see up_tready. The
  // data leave through a multiplexer from the store, so the ready input
  // never reaches the wide registers.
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

  // advance the read pointer on a pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hot <= DEPTH'(1);
    end else if (pop) begin
      read_hot <= {read_hot[DEPTH-2:0], read_hot[DEPTH-1]};
    end
  end

  // Count the entries and flag a valid head. The next count and flag are
  // prepared for a pop ahead of up_tready, which then only selects them.
  logic [COUNT_BITS-1:0] stored_up;
  logic [COUNT_BITS-1:0] stored_down;
  logic                  valid_down;

  assign stored_up = stored + COUNT_BITS'(1);
  assign stored_down = stored - COUNT_BITS'(1);
  assign valid_down = stored != COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      out_valid <= 1'b0;
    end else if (pop) begin
      if (!push) begin
        stored <= stored_down;
        out_valid <= valid_down;
      end
    end else if (push) begin
      stored <= stored_up;
      out_valid <= 1'b1;
    end
  end

  assign count = stored;

`ifdef FORMAL
  // The queue manager pushes only with room, so the count never passes the
  // depth. The equivalence assumes it here, and lane_bound proves it.
  always_comb begin
    assume (stored <= COUNT_BITS'(DEPTH));
  end
`endif

  // select the head entry
  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_hot[e]) begin
        head = head | store[e];
      end
    end
  end

  // Clear the sideband bits while the lane is empty, so that tkeep and tuser
  // read 0 whenever up_tvalid is low.
  always_comb begin
    out_data = head;
    if (!out_valid) begin
      out_data[WIDTH-1 -: CLEAR_BITS] = '0;
    end
  end

endmodule
