// Port chains

module spb_port_chains
  import spb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cell_valid,
  input  logic [3:0]             cell_port,
  input  logic [2:0]             cell_class,
  input  logic                   cell_first,
  input  logic                   cell_last,
  input  logic [11:0]            cell_len,
  input  logic                   cell_err,
  input  logic [ADDR_BITS-1:0]   cell_addr,

  output logic                   event_valid,
  output logic                   event_last,
  output logic [3:0]             event_port,
  output logic [2:0]             event_class,
  output logic [11:0]            event_len,
  output logic                   event_err,
  output logic [5:0]             event_cells,
  output logic                   event_link_valid,
  output logic [ADDR_BITS-1:0]   event_link_prev,
  output logic [ADDR_BITS-1:0]   event_addr,
  output logic [4*ADDR_BITS-1:0] event_head,
  output logic [4*ADDR_BITS-1:0] event_tail
);

  // Each port keeps the first four and the last four cells of its open
  // frame. Cell n links to cell n+4 of the same frame as soon as that one
  // is written.
  logic [5:0]           written [NUM_PORTS];
  logic [ADDR_BITS-1:0] head_cell [NUM_PORTS][4];
  logic [ADDR_BITS-1:0] tail_cell [NUM_PORTS][4];

  logic [5:0]           index;
  logic [1:0]           lane;
  logic [ADDR_BITS-1:0] head_next [4];
  logic [ADDR_BITS-1:0] tail_next [4];

  // place the cell in its frame
  assign index = cell_first ? 6'd0 : written[cell_port];
  assign lane = index[1:0];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (index == 6'(j)) begin
        head_next[j] = cell_addr;
      end else begin
        head_next[j] = head_cell[cell_port][j];
      end
      if (lane == 2'(j)) begin
        tail_next[j] = cell_addr;
      end else begin
        tail_next[j] = tail_cell[cell_port][j];
      end
    end
  end

  // update the port state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        written[p] <= '0;
      end
    end else if (cell_valid) begin
      if (cell_last) begin
        written[cell_port] <= '0;
      end else begin
        written[cell_port] <= index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cell_valid) begin
      for (int j = 0; j < 4; j++) begin
        head_cell[cell_port][j] <= head_next[j];
        tail_cell[cell_port][j] <= tail_next[j];
      end
    end
  end

  // hand the cell to the splice stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= cell_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_last <= cell_last;
    event_port <= cell_port;
    event_class <= cell_class;
    event_len <= cell_len;
    event_err <= cell_err;
    event_cells <= index + 6'd1;
    event_link_valid <= index >= 6'd4;
    event_link_prev <= tail_cell[cell_port][lane];
    event_addr <= cell_addr;
    for (int j = 0; j < 4; j++) begin
      event_head[ADDR_BITS*j +: ADDR_BITS] <= head_next[j];
      event_tail[ADDR_BITS*j +: ADDR_BITS] <= tail_next[j];
    end
  end

endmodule
