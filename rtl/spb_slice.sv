// Partition of the shared packet buffer

module spb_slice #(
  parameter int STAGING_DEPTH = 48
) (
  input  logic [1:0]  port_tvalid,
  input  logic [1:0]  port_tlast,
  input  logic [63:0] port_tdata,
  input  logic [27:0] port_tuser,
  output logic [1:0]  port_tready,
  output logic [1:0]  port_xoff,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,
  input  logic [2:0]  slice_id,

  input  logic        xf_sync,
  output logic [55:0] xp_out,
  input  logic [55:0] xp_in,

  output logic [1:0]  hd_valid,
  output logic [1:0]  hd_bad,
  output logic [5:0]  hd_class,
  output logic [11:0] hd_cells,
  input  logic [1:0]  adm_valid,
  input  logic [1:0]  adm_accept,

  output logic        cd_valid,
  output logic        cd_port,
  output logic [2:0]  cd_class,
  output logic        cd_first,
  output logic        cd_last,
  output logic [11:0] cd_len,
  output logic        cd_err,
  output logic [5:0]  cd_unused,

  input  logic        wr_valid,
  input  logic [10:0] wr_addr,
  input  logic [2:0]  wr_src,
  input  logic        rd_valid,
  input  logic [10:0] rd_addr,
  output logic [63:0] rd_data,

  input  logic        lk_valid,
  input  logic        lk_we,
  input  logic [7:0]  lk_row,
  input  logic [31:0] lk_wdata,
  output logic [31:0] lk_rdata,

  input  logic        cb_valid,
  input  logic [1:0]  cb_addr,
  input  logic [23:0] cb_data,

  input  logic [1:0]  xoff_req
);

  // south pin registers
  logic        rst_n;
  logic [2:0]  slice_id_q;
  logic        xf_sync_q;
  logic [1:0]  adm_valid_q;
  logic [1:0]  adm_accept_q;
  logic        wr_valid_q;
  logic [10:0] wr_addr_q;
  logic [2:0]  wr_src_q;
  logic        rd_valid_q;
  logic [10:0] rd_addr_q;
  logic        cb_valid_q;
  logic [1:0]  cb_addr_q;
  logic [23:0] cb_data_q;
  logic [1:0]  xoff_req_q;

  // staging and send
  logic [2:0]   phase;
  logic [1:0]   head_ready;
  logic [1:0]   decide;
  logic [1:0]   load;
  logic         load_port;
  logic [511:0] head_cell0;
  logic [511:0] head_cell1;
  logic [5:0]   head_class;
  logic [1:0]   head_first;
  logic [1:0]   head_last;
  logic [23:0]  head_len;
  logic [1:0]   head_err;
  logic [11:0]  head_unused;
  logic [1:0]   map_we;
  logic [1:0]   default_we;
  logic [7:0]   local_byte;
  logic [511:0] holding;

  // cell store
  logic [63:0] write_word;
  logic [7:0]  write_hit;
  logic [7:0]  read_hit;
  logic [7:0]  bank_ce;
  logic [7:0]  bank_addr [8];
  logic [63:0] bank_rdata [8];
  logic [2:0]  rd_bank_q;
  logic [31:0] link_rdata;

  // register the south inputs
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  always_ff @(posedge clk_core) begin
    slice_id_q <= slice_id;
    adm_accept_q <= adm_accept;
    wr_addr_q <= wr_addr;
    wr_src_q <= wr_src;
    rd_addr_q <= rd_addr;
    cb_addr_q <= cb_addr;
    cb_data_q <= cb_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      xf_sync_q <= 1'b0;
      adm_valid_q <= 2'b00;
      wr_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
      cb_valid_q <= 1'b0;
      xoff_req_q <= 2'b00;
    end else begin
      xf_sync_q <= xf_sync;
      adm_valid_q <= adm_valid;
      wr_valid_q <= wr_valid;
      rd_valid_q <= rd_valid;
      cb_valid_q <= cb_valid;
      xoff_req_q <= xoff_req;
    end
  end

  // drive XOFF, low from the first cycle of a reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !rst_n) begin
      port_xoff <= 2'b00;
    end else begin
      port_xoff <= xoff_req_q;
    end
  end

  // decode configuration writes
  assign map_we[0] = cb_valid_q && (cb_addr_q == 2'b00);
  assign default_we[0] = cb_valid_q && (cb_addr_q == 2'b01);
  assign map_we[1] = cb_valid_q && (cb_addr_q == 2'b10);
  assign default_we[1] = cb_valid_q && (cb_addr_q == 2'b11);

  // port 0 staging
  spb_staging #(
    .DEPTH (STAGING_DEPTH)
  ) u_stage0 (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .pin_rst_n   (rst_core_n),
    .in_valid    (port_tvalid[0]),
    .in_last     (port_tlast[0]),
    .in_data     (port_tdata[31:0]),
    .in_user     (port_tuser[13:0]),
    .ready       (port_tready[0]),
    .adm_valid   (adm_valid_q[0]),
    .adm_accept  (adm_accept_q[0]),
    .map_we      (map_we[0]),
    .default_we  (default_we[0]),
    .cfg_data    (cb_data_q),
    .hd_valid    (hd_valid[0]),
    .hd_bad      (hd_bad[0]),
    .hd_class    (hd_class[2:0]),
    .hd_cells    (hd_cells[5:0]),
    .send_decide (decide[0]),
    .send_load   (load[0]),
    .head_ready  (head_ready[0]),
    .head_cell   (head_cell0),
    .head_class  (head_class[2:0]),
    .head_first  (head_first[0]),
    .head_last   (head_last[0]),
    .head_len    (head_len[11:0]),
    .head_err    (head_err[0]),
    .head_unused (head_unused[5:0])
  );

  // port 1 staging
  spb_staging #(
    .DEPTH (STAGING_DEPTH)
  ) u_stage1 (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .pin_rst_n   (rst_core_n),
    .in_valid    (port_tvalid[1]),
    .in_last     (port_tlast[1]),
    .in_data     (port_tdata[63:32]),
    .in_user     (port_tuser[27:14]),
    .ready       (port_tready[1]),
    .adm_valid   (adm_valid_q[1]),
    .adm_accept  (adm_accept_q[1]),
    .map_we      (map_we[1]),
    .default_we  (default_we[1]),
    .cfg_data    (cb_data_q),
    .hd_valid    (hd_valid[1]),
    .hd_bad      (hd_bad[1]),
    .hd_class    (hd_class[5:3]),
    .hd_cells    (hd_cells[11:6]),
    .send_decide (decide[1]),
    .send_load   (load[1]),
    .head_ready  (head_ready[1]),
    .head_cell   (head_cell1),
    .head_class  (head_class[5:3]),
    .head_first  (head_first[1]),
    .head_last   (head_last[1]),
    .head_len    (head_len[23:12]),
    .head_err    (head_err[1]),
    .head_unused (head_unused[11:6])
  );

  // choose the cell of each transpose frame
  spb_send_sched u_sched (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .pin_rst_n   (rst_core_n),
    .frame_sync  (xf_sync_q),
    .phase       (phase),
    .head_ready  (head_ready),
    .decide      (decide),
    .load        (load),
    .load_port   (load_port),
    .head_class  (head_class),
    .head_first  (head_first),
    .head_last   (head_last),
    .head_len    (head_len),
    .head_err    (head_err),
    .head_unused (head_unused),
    .cd_valid    (cd_valid),
    .cd_port     (cd_port),
    .cd_class    (cd_class),
    .cd_first    (cd_first),
    .cd_last     (cd_last),
    .cd_len      (cd_len),
    .cd_err      (cd_err),
    .cd_unused   (cd_unused)
  );

  // spread the cell over the lanes
  spb_xpose_send u_xpose_send (
    .clk        (clk_core),
    .slice_id   (slice_id_q),
    .phase      (phase),
    .load       (load),
    .load_port  (load_port),
    .cell0      (head_cell0),
    .cell1      (head_cell1),
    .xp_out     (xp_out),
    .local_byte (local_byte)
  );

  // gather this slice's words
  spb_xpose_collect u_xpose_collect (
    .clk        (clk_core),
    .slice_id   (slice_id_q),
    .phase      (phase),
    .xp_in      (xp_in),
    .local_byte (local_byte),
    .holding    (holding)
  );

  // decode the bank commands
  assign write_word = holding[64*wr_src_q +: 64];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_hit[b] = wr_valid_q && (wr_addr_q[10:8] == 3'(b));
      read_hit[b] = rd_valid_q && (rd_addr_q[10:8] == 3'(b));
      bank_ce[b] = write_hit[b] || read_hit[b];
      bank_addr[b] = write_hit[b] ? wr_addr_q[7:0] : rd_addr_q[7:0];
    end
  end

  // data macros, bank b in u_data<b>
  spb_sram_256x64 u_data0 (
    .clk     (clk_core),
    .ce      (bank_ce[0]),
    .we      (write_hit[0]),
    .addr    (bank_addr[0]),
    .wdata   (write_word),
    .rdata   (bank_rdata[0]),
    .scan_en (scan_en)
  );

  spb_sram_256x64 u_data1 (
    .clk     (clk_core),
    .ce      (bank_ce[1]),
    .we      (write_hit[1]),
    .addr    (bank_addr[1]),
    .wdata   (write_word),
    .rdata   (bank_rdata[1]),
    .scan_en (scan_en)
  );

  spb_sram_256x64 u_data2 (
    .clk     (clk_core),
    .ce      (bank_ce[2]),
    .we      (write_hit[2]),
    .addr    (bank_addr[2]),
    .wdata   (write_word),
    .rdata   (bank_rdata[2]),
    .scan_en (scan_en)
  );

  spb_sram_256x64 u_data3 (
    .clk     (clk_core),
    .ce      (bank_ce[3]),
    .we      (write_hit[3]),
    .addr    (bank_addr[3]),
    .wdata   (write_word),
    .rdata   (bank_rdata[3]),
    .scan_en (scan_en)
  );

  spb_sram_256x64 u_data4 (
    .clk     (clk_core),
    .ce      (bank_ce[4]),
    .we      (write_hit[4]),
    .addr    (bank_addr[4]),
    .wdata   (write_word),
    .rdata   (bank_rdata[4]),
    .scan_en (scan_en)
  );

  spb_sram_256x64 u_data5 (
    .clk     (clk_core),
    .ce      (bank_ce[5]),
    .we      (write_hit[5]),
    .addr    (bank_addr[5]),
    .wdata   (write_word),
    .rdata   (bank_rdata[5]),
    .scan_en (scan_en)
  );

  spb_sram_256x64 u_data6 (
    .clk     (clk_core),
    .ce      (bank_ce[6]),
    .we      (write_hit[6]),
    .addr    (bank_addr[6]),
    .wdata   (write_word),
    .rdata   (bank_rdata[6]),
    .scan_en (scan_en)
  );

  spb_sram_256x64 u_data7 (
    .clk     (clk_core),
    .ce      (bank_ce[7]),
    .we      (write_hit[7]),
    .addr    (bank_addr[7]),
    .wdata   (write_word),
    .rdata   (bank_rdata[7]),
    .scan_en (scan_en)
  );

  // return the word read
  always_ff @(posedge clk_core) begin
    rd_bank_q <= rd_addr_q[10:8];
    rd_data <= bank_rdata[rd_bank_q];
  end

  // The link command is not registered here because the link loop has no cycle to spare.
  spb_sram_256x32 u_link (
    .clk     (clk_core),
    .ce      (lk_valid),
    .we      (lk_we),
    .addr    (lk_row),
    .wdata   (lk_wdata),
    .rdata   (link_rdata),
    .scan_en (scan_en)
  );

  always_ff @(posedge clk_core) begin
    lk_rdata <= link_rdata;
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'b0000;

  // bank and link port checks
  // Hold the checks off until the reset has been seen for four cycles in a
  // row. Gate-level runs start every register at a random value, and the
  // reset pipeline can read released for its first few cycles.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n && reset_cycles == 3'd4) begin
      checks_on <= 1'b1;
    end
  end

  assert_bank_conflict : assert property (@(posedge clk_core) disable iff (!checks_on || rst_n !== 1'b1)
    !(wr_valid_q && rd_valid_q && (wr_addr_q[10:8] == rd_addr_q[10:8])));

  assert_link_one_access : assert property (@(posedge clk_core) disable iff (!checks_on || rst_n !== 1'b1)
    lk_valid |-> !$isunknown(lk_we));

endmodule
