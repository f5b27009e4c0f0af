// Send scheduler of the partition

module spb_send_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        frame_sync,
  output logic [2:0]  phase,

  input  logic [1:0]  head_ready,
  output logic [1:0]  decide,
  output logic [1:0]  load,
  output logic        load_port,

  input  logic [5:0]  head_class,
  input  logic [1:0]  head_first,
  input  logic [1:0]  head_last,
  input  logic [23:0] head_len,
  input  logic [1:0]  head_err,
  input  logic [11:0] head_unused,

  output logic        cd_valid,
  output logic        cd_port,
  output logic [2:0]  cd_class,
  output logic        cd_first,
  output logic        cd_last,
  output logic [11:0] cd_len,
  output logic        cd_err,
  output logic [5:0]  cd_unused
);

  logic locked;
  logic decide_now;
  logic decide_port;
  logic chosen;
  logic chosen_port;
  logic last_port;

  // count the transpose frame phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
      locked <= 1'b0;
    end else begin
      phase <= frame_sync ? 3'd0 : phase + 3'd1;
      if (frame_sync) begin
        locked <= 1'b1;
      end
    end
  end

  // Choose the cell two cycles before its frame, so a port can refill the chosen slot while it is
  // still being read. The port that did not send last wins a tie.
  assign decide_now = locked && (phase == 3'd6) && (head_ready != 2'b00);
  assign decide_port = (head_ready == 2'b11) ? !last_port : head_ready[1];
  assign decide[0] = decide_now && !decide_port;
  assign decide[1] = decide_now && decide_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen <= 1'b0;
      chosen_port <= 1'b0;
      last_port <= 1'b1;
    end else begin
      chosen <= decide_now;
      if (decide_now) begin
        chosen_port <= decide_port;
        last_port <= decide_port;
      end
    end
  end

  assign load[0] = chosen && !chosen_port;
  assign load[1] = chosen && chosen_port;
  assign load_port = chosen_port;

  // drive the descriptor for one cycle, quiet from the first cycle of a reset
  always_ff @(posedge clk) begin
    if (!pin_rst_n || !rst_n) begin
      cd_valid <= 1'b0;
      cd_port <= 1'b0;
      cd_class <= 3'd0;
      cd_first <= 1'b0;
      cd_last <= 1'b0;
      cd_len <= 12'd0;
      cd_err <= 1'b0;
      cd_unused <= 6'd0;
    end else if (chosen) begin
      cd_valid <= 1'b1;
      cd_port <= chosen_port;
      cd_class <= head_class[3*chosen_port +: 3];
      cd_first <= head_first[chosen_port];
      cd_last <= head_last[chosen_port];
      cd_len <= head_len[12*chosen_port +: 12];
      cd_err <= head_err[chosen_port];
      cd_unused <= head_unused[6*chosen_port +: 6];
    end else begin
      cd_valid <= 1'b0;
      cd_port <= 1'b0;
      cd_class <= 3'd0;
      cd_first <= 1'b0;
      cd_last <= 1'b0;
      cd_len <= 12'd0;
      cd_err <= 1'b0;
      cd_unused <= 6'd0;
    end
  end

endmodule
