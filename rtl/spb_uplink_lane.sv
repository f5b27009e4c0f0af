// Uplink lane

module spb_uplink_lane #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 6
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

  localparam int INDEX_BITS = $clog2(DEPTH);

  // Pointers carry a lap bit, so full and empty differ without a count
  // that up_tready would have to drive.
  logic [WIDTH-1:0]      store [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic                  write_lap;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_lap;
  logic [DEPTH-1:0]      read_hot;
  logic                  pop;

  assign out_valid = write_index != read_index || write_lap != read_lap;
  // select the output with a one-hot copy of the read pointer
  always_comb begin
    out_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_hot[e]) begin
        out_data = out_data | store[e];
      end
    end
  end

  assign pop = up_tready && out_valid;

  always_comb begin
    if (write_lap == read_lap) begin
      count = $bits(count)'(write_index - read_index);
    end else begin
      count = $bits(count)'(write_index + INDEX_BITS'(DEPTH) - read_index);
    end
  end

  // write a cell
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_index] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      write_lap <= 1'b0;
    end else if (push) begin
      if (write_index == INDEX_BITS'(DEPTH - 1)) begin
        write_index <= '0;
        write_lap <= !write_lap;
      end else begin
        write_index <= write_index + INDEX_BITS'(1);
      end
    end
  end

  // advance on up_tready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      read_lap <= 1'b0;
      read_hot <= DEPTH'(1);
    end else if (pop) begin
      read_hot <= {read_hot[DEPTH-2:0], read_hot[DEPTH-1]};
      if (read_index == INDEX_BITS'(DEPTH - 1)) begin
        read_index <= '0;
        read_lap <= !read_lap;
      end else begin
        read_index <= read_index + INDEX_BITS'(1);
      end
    end
  end

  // checks
  property never_overrun;
    @(posedge clk) disable iff (!rst_n) push |-> !(write_index == read_index && write_lap != read_lap);
  endproperty
  assert property (never_overrun);

endmodule
