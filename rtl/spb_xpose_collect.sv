// Transpose collection and write holding register

module spb_xpose_collect (
  input  logic         clk,
  input  logic [2:0]   slice_id,
  input  logic [2:0]   phase,
  input  logic [55:0]  xp_in,
  input  logic [7:0]   local_byte,
  output logic [511:0] holding
);

  logic [55:0] xp_in_q;
  logic [7:0]  lane_byte [8];
  logic [7:0]  source_byte [8];
  logic [55:0] collection [8];
  logic [2:0]  byte_index;

  // register the lanes at the pin
  always_ff @(posedge clk) begin
    xp_in_q <= xp_in;
  end

  // Lane m comes from slice slice_id-1-m, and index 7 of that rule is this slice itself.
  always_comb begin
    for (int m = 0; m < 7; m++) begin
      lane_byte[m] = xp_in_q[8*m +: 8];
    end
    lane_byte[7] = local_byte;
    for (int j = 0; j < 8; j++) begin
      source_byte[j] = lane_byte[3'(slice_id - 3'(j) - 3'd1)];
    end
  end

  // Byte t of frame F arrives in cycle F+t+3.
  assign byte_index = phase - 3'd3;

  // collect bytes 0 to 6 of every source
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      for (int t = 0; t < 7; t++) begin
        if (byte_index == 3'(t)) begin
          collection[j][8*t +: 8] <= source_byte[j];
        end
      end
    end
  end

  // Byte 7 goes straight into the holding register with the rest of the word, in cycle F+10.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (byte_index == 3'd7) begin
        holding[64*j +: 64] <= {source_byte[j], collection[j]};
      end
    end
  end

endmodule
