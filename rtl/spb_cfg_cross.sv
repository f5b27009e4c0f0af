// Configuration access crossing

module spb_cfg_cross (
  input  logic        test_mode,

  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [23:0] req_wdata,
  output logic        resp_valid,
  output logic        resp_refused,
  output logic [31:0] resp_rdata,
  output logic        link_ready,

  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [23:0] acc_wdata,
  input  logic        acc_done,
  input  logic        acc_refused,
  input  logic [31:0] acc_rdata
);

  logic        req_toggle;
  logic        req_busy;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [23:0] hold_wdata;
  logic        ack_synced;
  logic        ack_seen;
  logic        ack_edge;

  logic        core_half_sync_n;
  logic [1:0]  core_half_stage_n;
  logic        core_half_rst_n;
  logic        req_synced;
  logic        req_seen;
  logic        req_edge;
  logic        core_busy;
  logic        ack_toggle;
  logic        answer_refused;
  logic [31:0] answer_rdata;

  // Reset the core half from the mgmt-domain reset, not from the pin, so it leaves reset only after every
  // mgmt flop has been cleared and can never see a stale request toggle.
  spb_reset_sync u_core_half_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (mgmt_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_half_sync_n)
  );

  // Retime the synchronizer's output by two plain flops. Its assertion is asynchronous, and it feeds the
  // core half as a synchronous reset, so an unretimed fall could land inside an access and load only part
  // of a register write.
  always_ff @(posedge clk_core) begin
    core_half_stage_n <= {core_half_stage_n[0], core_half_sync_n};
  end

  assign core_half_rst_n = core_half_stage_n[1];

  // report core half out of reset
  spb_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_link_sync (
    .clk   (mgmt_clk),
    .rst_n (mgmt_rst_n),
    .d     (core_half_rst_n),
    .q     (link_ready)
  );

  // return acknowledge toggle
  spb_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (mgmt_clk),
    .rst_n (mgmt_rst_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  assign ack_edge = ack_synced ^ ack_seen;
  assign req_ready = link_ready & ~req_busy;

  // send request and wait for its answer
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      req_toggle <= 1'b0;
      req_busy <= 1'b0;
      ack_seen <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      ack_seen <= ack_synced;
      resp_valid <= req_busy & ack_edge;
      if (req_valid && req_ready) begin
        req_toggle <= ~req_toggle;
        req_busy <= 1'b1;
      end else if (ack_edge) begin
        req_busy <= 1'b0;
      end
    end
  end

  // hold request fields
  always_ff @(posedge mgmt_clk) begin
    if (req_valid && req_ready) begin
      hold_write <= req_write;
      hold_addr <= req_addr;
      hold_wdata <= req_wdata;
    end
  end

  // capture answer
  always_ff @(posedge mgmt_clk) begin
    if (req_busy && ack_edge) begin
      resp_refused <= answer_refused;
      resp_rdata <= answer_rdata;
    end
  end

  // receive request toggle
  spb_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk_core),
    .rst_n (core_half_rst_n),
    .d     (req_toggle),
    .q     (req_synced)
  );

  assign req_edge = req_synced ^ req_seen;

  // run one access, refused while the core is in reset
  always_ff @(posedge clk_core) begin
    if (!core_half_rst_n) begin
      req_seen <= 1'b0;
      core_busy <= 1'b0;
      acc_valid <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      req_seen <= req_synced;
      acc_valid <= 1'b0;
      if (req_edge && !core_rst_n) begin
        ack_toggle <= ~ack_toggle;
      end else if (req_edge) begin
        acc_valid <= 1'b1;
        core_busy <= 1'b1;
      end else if (core_busy && (acc_done || !core_rst_n)) begin
        ack_toggle <= ~ack_toggle;
        core_busy <= 1'b0;
      end
    end
  end

  // copy held request into the core domain
  always_ff @(posedge clk_core) begin
    if (req_edge) begin
      acc_write <= hold_write;
      acc_addr <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

  // hold answer for the mgmt side
  always_ff @(posedge clk_core) begin
    if (req_edge && !core_rst_n) begin
      answer_refused <= 1'b1;
      answer_rdata <= 32'h0;
    end else if (core_busy && acc_done) begin
      answer_refused <= acc_refused;
      answer_rdata <= acc_rdata;
    end else if (core_busy && !core_rst_n) begin
      answer_refused <= 1'b1;
      answer_rdata <= 32'h0;
    end
  end

endmodule
