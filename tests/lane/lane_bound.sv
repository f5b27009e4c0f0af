// Count bound of the uplink lane

module lane_bound (
  input logic       clk,
  input logic       rst_n,
  input logic       push,
  input logic [5:0] push_data,
  input logic       up_tready
);

  logic       out_valid;
  logic [5:0] out_data;
  logic [2:0] count;

  spb_uplink_lane_direct #(.WIDTH(6), .DEPTH(6), .CLEAR_BITS(2)) u_direct (
    .clk, .rst_n, .push, .push_data, .up_tready, .out_valid, .out_data, .count
  );

  // start in reset, and push only with room, as the queue manager does
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (push) assume (count < 3'd6 || (up_tready && out_valid));
    if (started) assert (count <= 3'd6);
  end

endmodule
