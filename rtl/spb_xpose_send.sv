// Transpose send buffer and lanes

module spb_xpose_send (
  input  logic         clk,
  input  logic [2:0]   slice_id,
  input  logic [2:0]   phase,
  input  logic [1:0]   load,
  input  logic         load_port,
  input  logic [511:0] cell0,
  input  logic [511:0] cell1,
  output logic [55:0]  xp_out,
  output logic [7:0]   local_byte
);

  logic [511:0] send_buffer;
  logic [7:0]   word_byte [8];
  logic [7:0]   local_delay [2];

  // load the cell at the end of the cycle before its frame
  always_ff @(posedge clk) begin
    if (load != 2'b00) begin
      send_buffer <= load_port ? cell1 : cell0;
    end
  end

  // pick byte 8k+phase for every slice k
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      word_byte[k] = send_buffer[64*k + 8*phase +: 8];
    end
  end

  // Lane m carries the byte for slice slice_id+1+m, so lane 7 would be this slice's own byte.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 7; m++) begin
      xp_out[8*m +: 8] <= word_byte[3'(slice_id + 3'(m) + 3'd1)];
    end
  end

  // Delay the own byte by three registers to match the lane register, the spine register and the
  // input register of the other slices' bytes.
  always_ff @(posedge clk) begin
    local_delay[0] <= word_byte[slice_id];
    local_delay[1] <= local_delay[0];
    local_byte <= local_delay[1];
  end

endmodule
