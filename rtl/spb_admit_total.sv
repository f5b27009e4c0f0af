// Room plus credit

module spb_admit_total #(
  parameter int ROOM_W = 14,
  parameter int CREDIT_W = 13
) (
  input  logic signed [ROOM_W-1:0] room,
  input  logic [CREDIT_W-1:0]      credit,
  output logic signed [ROOM_W:0]   total
);

  localparam int WIDTH = ROOM_W + 1;
  localparam int LOW_W = WIDTH / 2;
  localparam int HIGH_W = WIDTH - LOW_W;

  logic [WIDTH-1:0] room_bits;
  logic [WIDTH-1:0] credit_bits;

  always_comb begin
    room_bits = WIDTH'(room);
    credit_bits = WIDTH'(credit);
  end

  // Add the upper half for both carries from the lower half, so that the two halves run side by side.
  logic [LOW_W:0]    low_sum;
  logic [HIGH_W-1:0] high_sum;
  logic [HIGH_W-1:0] high_sum_carry;

  always_comb begin
    low_sum = {1'b0, room_bits[LOW_W-1:0]} + {1'b0, credit_bits[LOW_W-1:0]};
    high_sum = room_bits[WIDTH-1:LOW_W] + credit_bits[WIDTH-1:LOW_W];
    high_sum_carry = room_bits[WIDTH-1:LOW_W] + credit_bits[WIDTH-1:LOW_W] + 1'b1;
    total = $signed({low_sum[LOW_W] ? high_sum_carry : high_sum, low_sum[LOW_W-1:0]});
  end

endmodule
