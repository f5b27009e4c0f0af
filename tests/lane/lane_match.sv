// Uplink lane with registered heads against the direct lane

module lane_match #(
  parameter int WIDTH = 23,
  parameter int DEPTH = 6,
  parameter int CLEAR_BITS = 23
) (
  input logic             clk,
  input logic             rst_n,
  input logic             push,
  input logic [WIDTH-1:0] push_data,
  input logic             up_tready
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  direct_valid;
  logic [WIDTH-1:0]      direct_data;
  logic [COUNT_BITS-1:0] direct_count;
  logic                  lane_valid;
  logic [WIDTH-1:0]      lane_data;
  logic [COUNT_BITS-1:0] lane_count;

  spb_uplink_lane_direct #(.WIDTH(WIDTH), .DEPTH(DEPTH), .CLEAR_BITS(CLEAR_BITS)) u_direct (
    .clk, .rst_n, .push, .push_data, .up_tready,
    .out_valid (direct_valid),
    .out_data  (direct_data),
    .count     (direct_count)
  );

  spb_uplink_lane #(.WIDTH(WIDTH), .DEPTH(DEPTH), .CLEAR_BITS(CLEAR_BITS), .REGISTER_HEADS(1'b1)) u_lane (
    .clk, .rst_n, .push, .push_data, .up_tready,
    .out_valid (lane_valid),
    .out_data  (lane_data),
    .count     (lane_count)
  );

  // Start both lanes in reset from the same store and write pointer, as one
  // lane would power up. Push only with room, as the queue manager does.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_lane.write_hot == u_direct.write_hot);
      for (int e = 0; e < DEPTH; e++) begin
        assume (u_lane.store[e] == u_direct.store[e]);
      end
    end
    if (push) assume (direct_count < COUNT_BITS'(DEPTH) || (up_tready && direct_valid));
  end

  // compare the ports
  always_comb begin
    if (started) begin
      assert (lane_valid == direct_valid);
      assert (lane_data == direct_data);
      assert (lane_count == direct_count);
    end
  end

  // Tie the state of the two lanes together for the induction. The heads
  // must equal the reads of the store at the kept pointer and the next.
  always_comb begin
    if (started) begin
      assert (u_lane.write_hot == u_direct.write_hot);
      for (int e = 0; e < DEPTH; e++) begin
        assert (u_lane.store[e] == u_direct.store[e]);
      end
      assert (u_lane.read_hot == u_direct.read_hot);
      assert (u_lane.stored == u_direct.stored);
      assert (u_direct.stored <= COUNT_BITS'(DEPTH));
      assert ($countones(u_lane.read_hot_q) == 1);
      assert (u_lane.g_heads.head_kept_q == u_lane.data_kept);
      assert (u_lane.g_heads.head_next_q == u_lane.data_next);
    end
  end

endmodule
