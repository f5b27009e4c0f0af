// Shared packet buffer top

module spb_top (
  input  logic          clk_core,
  input  logic          rst_core_n,

  input  logic [15:0]   port_tvalid,
  input  logic [15:0]   port_tlast,
  input  logic [511:0]  port_tdata,
  input  logic [223:0]  port_tuser,
  output logic [15:0]   port_tready,
  output logic [15:0]   port_xoff,

  output logic [511:0]  up_tdata,
  output logic [63:0]   up_tkeep,
  output logic          up_tvalid,
  output logic          up_tlast,
  output logic [21:0]   up_tuser,
  input  logic          up_tready,

  input  logic          mgmt_clk,
  input  logic          rst_mgmt_n,
  input  logic          cfg_in_tvalid,
  input  logic [31:0]   cfg_in_tdata,
  input  logic          cfg_in_tlast,
  output logic          cfg_in_tready,
  output logic          cfg_out_tvalid,
  output logic [31:0]   cfg_out_tdata,
  output logic          cfg_out_tlast,
  input  logic          cfg_out_tready,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [40:0]   scan_in,
  output logic [40:0]   scan_out
);

  // resets
  logic         core_rst_sync_n;
  logic         mgmt_rst_sync_n;
  // The retimed mgmt reset also releases the crossing's core-side reset synchronizer.
  // verilator lint_off SYNCASYNCNET
  logic         mgmt_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic         spine_rst_n;
  logic         qm_rst_n;
  logic         adm_rst_n;
  logic         regs_rst_n;
  logic [7:0]   slice_rst_n;

  // partition side
  logic [447:0] xp_out;
  logic [447:0] xp_in;
  logic [7:0]   xf_sync;
  logic [15:0]  hd_valid;
  logic [15:0]  hd_bad;
  logic [47:0]  hd_class;
  logic [95:0]  hd_cells;
  logic [15:0]  adm_valid;
  logic [15:0]  adm_accept;
  logic [7:0]   cd_valid;
  logic [7:0]   cd_port;
  logic [23:0]  cd_class;
  logic [7:0]   cd_first;
  logic [7:0]   cd_last;
  logic [95:0]  cd_len;
  logic [7:0]   cd_err;
  logic [47:0]  cd_unused;
  logic [7:0]   wr_valid;
  logic [87:0]  wr_addr;
  logic [23:0]  wr_src;
  logic [7:0]   rd_valid;
  logic [87:0]  rd_addr;
  logic [511:0] rd_data;
  logic [7:0]   lk_valid;
  logic [7:0]   lk_we;
  logic [63:0]  lk_row;
  logic [255:0] lk_wdata;
  logic [255:0] lk_rdata;
  logic [7:0]   cb_valid;
  logic [1:0]   cb_addr;
  logic [23:0]  cb_data;
  logic [7:0]   cb_near_valid;
  logic [1:0]   cb_near_addr [8];
  logic [23:0]  cb_near_data [8];
  logic [15:0]  xoff_req;

  // queue manager and admission
  logic         rel_valid;
  logic [3:0]   rel_port;
  logic [2:0]   rel_class;
  logic [11:0]  free_cells;
  logic [7:0]   sched_strict;
  logic [63:0]  sched_weight;
  logic [191:0] reserve;
  logic [47:0]  port_exp;
  logic [23:0]  class_exp;
  logic [191:0] pause;
  logic [191:0] resume;
  logic [191:0] committed_port;
  logic [95:0]  committed_class;
  logic [11:0]  uncommitted;
  logic [11:0]  shared_pool;
  logic         reserve_check_valid;
  logic [3:0]   reserve_check_port;
  logic [11:0]  reserve_check_value;
  logic         reserve_check_done;
  logic         reserve_ok;
  logic [511:0] admitted_cnt;
  logic [511:0] dropped_cnt;
  logic [511:0] errored_cnt;

  // configuration path
  logic         link_ready;
  logic         req_valid;
  logic         req_ready;
  logic         req_write;
  logic [15:0]  req_addr;
  logic [23:0]  req_wdata;
  logic         resp_valid;
  logic         resp_refused;
  logic [31:0]  resp_rdata;
  logic         acc_valid;
  logic         acc_write;
  logic [15:0]  acc_addr;
  logic [23:0]  acc_wdata;
  logic         acc_done;
  logic         acc_refused;
  logic [31:0]  acc_rdata;

  // spine chains are stitched in at synthesis
  logic [8:0]   unused_scan_in;

  // synchronize core reset
  spb_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // synchronize mgmt reset
  spb_reset_sync u_mgmt_reset_sync (
    .clk       (mgmt_clk),
    .rst_n_in  (rst_mgmt_n),
    .test_mode (test_mode),
    .rst_n_out (mgmt_rst_sync_n)
  );

  // Retime the mgmt reset by a plain flop, as the core's is, so that its asynchronous assertion stops at
  // the synchronizer and the decoder and the crossing are reset on an edge.
  always_ff @(posedge mgmt_clk) begin
    mgmt_rst_n <= mgmt_rst_sync_n;
  end

  // Spine modules get a second reset stage to match the partitions' own pin register, so every part of
  // the core domain leaves reset on the same edge.
  always_ff @(posedge clk_core) begin
    spine_rst_n <= core_rst_sync_n;
    slice_rst_n <= {8{core_rst_sync_n}};
  end

  always_ff @(posedge clk_core) begin
    qm_rst_n <= spine_rst_n;
    adm_rst_n <= spine_rst_n;
    regs_rst_n <= spine_rst_n;
  end

  // Register the configuration bus again under each partition. The register block sits at the west end,
  // about 750 um from the far partition's pins, and a write may take a cycle more to reach its class map.
  for (genvar s = 0; s < 8; s++) begin : g_config
    logic        valid;
    logic [1:0]  addr;
    logic [23:0] data;

    always_ff @(posedge clk_core) begin
      if (!regs_rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= cb_valid[s];
      end
    end

    always_ff @(posedge clk_core) begin
      addr <= cb_addr;
      data <= cb_data;
    end

    assign cb_near_valid[s] = valid;
    assign cb_near_addr[s] = addr;
    assign cb_near_data[s] = data;
  end

  // partition 0
  spb_slice u_slice0 (
    .port_tvalid (port_tvalid[1:0]),
    .port_tlast  (port_tlast[1:0]),
    .port_tdata  (port_tdata[63:0]),
    .port_tuser  (port_tuser[27:0]),
    .port_tready (port_tready[1:0]),
    .port_xoff   (port_xoff[1:0]),
    .clk_core    (clk_core),
    .rst_core_n  (slice_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .slice_id    (3'd0),
    .xf_sync     (xf_sync[0]),
    .xp_out      (xp_out[55:0]),
    .xp_in       (xp_in[55:0]),
    .hd_valid    (hd_valid[1:0]),
    .hd_bad      (hd_bad[1:0]),
    .hd_class    (hd_class[5:0]),
    .hd_cells    (hd_cells[11:0]),
    .adm_valid   (adm_valid[1:0]),
    .adm_accept  (adm_accept[1:0]),
    .cd_valid    (cd_valid[0]),
    .cd_port     (cd_port[0]),
    .cd_class    (cd_class[2:0]),
    .cd_first    (cd_first[0]),
    .cd_last     (cd_last[0]),
    .cd_len      (cd_len[11:0]),
    .cd_err      (cd_err[0]),
    .cd_unused   (cd_unused[5:0]),
    .wr_valid    (wr_valid[0]),
    .wr_addr     (wr_addr[10:0]),
    .wr_src      (wr_src[2:0]),
    .rd_valid    (rd_valid[0]),
    .rd_addr     (rd_addr[10:0]),
    .rd_data     (rd_data[63:0]),
    .lk_valid    (lk_valid[0]),
    .lk_we       (lk_we[0]),
    .lk_row      (lk_row[7:0]),
    .lk_wdata    (lk_wdata[31:0]),
    .lk_rdata    (lk_rdata[31:0]),
    .cb_valid    (cb_near_valid[0]),
    .cb_addr     (cb_near_addr[0]),
    .cb_data     (cb_near_data[0]),
    .xoff_req    (xoff_req[1:0])
  );

  // partition 1
  spb_slice u_slice1 (
    .port_tvalid (port_tvalid[3:2]),
    .port_tlast  (port_tlast[3:2]),
    .port_tdata  (port_tdata[127:64]),
    .port_tuser  (port_tuser[55:28]),
    .port_tready (port_tready[3:2]),
    .port_xoff   (port_xoff[3:2]),
    .clk_core    (clk_core),
    .rst_core_n  (slice_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .slice_id    (3'd1),
    .xf_sync     (xf_sync[1]),
    .xp_out      (xp_out[111:56]),
    .xp_in       (xp_in[111:56]),
    .hd_valid    (hd_valid[3:2]),
    .hd_bad      (hd_bad[3:2]),
    .hd_class    (hd_class[11:6]),
    .hd_cells    (hd_cells[23:12]),
    .adm_valid   (adm_valid[3:2]),
    .adm_accept  (adm_accept[3:2]),
    .cd_valid    (cd_valid[1]),
    .cd_port     (cd_port[1]),
    .cd_class    (cd_class[5:3]),
    .cd_first    (cd_first[1]),
    .cd_last     (cd_last[1]),
    .cd_len      (cd_len[23:12]),
    .cd_err      (cd_err[1]),
    .cd_unused   (cd_unused[11:6]),
    .wr_valid    (wr_valid[1]),
    .wr_addr     (wr_addr[21:11]),
    .wr_src      (wr_src[5:3]),
    .rd_valid    (rd_valid[1]),
    .rd_addr     (rd_addr[21:11]),
    .rd_data     (rd_data[127:64]),
    .lk_valid    (lk_valid[1]),
    .lk_we       (lk_we[1]),
    .lk_row      (lk_row[15:8]),
    .lk_wdata    (lk_wdata[63:32]),
    .lk_rdata    (lk_rdata[63:32]),
    .cb_valid    (cb_near_valid[1]),
    .cb_addr     (cb_near_addr[1]),
    .cb_data     (cb_near_data[1]),
    .xoff_req    (xoff_req[3:2])
  );

  // partition 2
  spb_slice u_slice2 (
    .port_tvalid (port_tvalid[5:4]),
    .port_tlast  (port_tlast[5:4]),
    .port_tdata  (port_tdata[191:128]),
    .port_tuser  (port_tuser[83:56]),
    .port_tready (port_tready[5:4]),
    .port_xoff   (port_xoff[5:4]),
    .clk_core    (clk_core),
    .rst_core_n  (slice_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .slice_id    (3'd2),
    .xf_sync     (xf_sync[2]),
    .xp_out      (xp_out[167:112]),
    .xp_in       (xp_in[167:112]),
    .hd_valid    (hd_valid[5:4]),
    .hd_bad      (hd_bad[5:4]),
    .hd_class    (hd_class[17:12]),
    .hd_cells    (hd_cells[35:24]),
    .adm_valid   (adm_valid[5:4]),
    .adm_accept  (adm_accept[5:4]),
    .cd_valid    (cd_valid[2]),
    .cd_port     (cd_port[2]),
    .cd_class    (cd_class[8:6]),
    .cd_first    (cd_first[2]),
    .cd_last     (cd_last[2]),
    .cd_len      (cd_len[35:24]),
    .cd_err      (cd_err[2]),
    .cd_unused   (cd_unused[17:12]),
    .wr_valid    (wr_valid[2]),
    .wr_addr     (wr_addr[32:22]),
    .wr_src      (wr_src[8:6]),
    .rd_valid    (rd_valid[2]),
    .rd_addr     (rd_addr[32:22]),
    .rd_data     (rd_data[191:128]),
    .lk_valid    (lk_valid[2]),
    .lk_we       (lk_we[2]),
    .lk_row      (lk_row[23:16]),
    .lk_wdata    (lk_wdata[95:64]),
    .lk_rdata    (lk_rdata[95:64]),
    .cb_valid    (cb_near_valid[2]),
    .cb_addr     (cb_near_addr[2]),
    .cb_data     (cb_near_data[2]),
    .xoff_req    (xoff_req[5:4])
  );

  // partition 3
  spb_slice u_slice3 (
    .port_tvalid (port_tvalid[7:6]),
    .port_tlast  (port_tlast[7:6]),
    .port_tdata  (port_tdata[255:192]),
    .port_tuser  (port_tuser[111:84]),
    .port_tready (port_tready[7:6]),
    .port_xoff   (port_xoff[7:6]),
    .clk_core    (clk_core),
    .rst_core_n  (slice_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .slice_id    (3'd3),
    .xf_sync     (xf_sync[3]),
    .xp_out      (xp_out[223:168]),
    .xp_in       (xp_in[223:168]),
    .hd_valid    (hd_valid[7:6]),
    .hd_bad      (hd_bad[7:6]),
    .hd_class    (hd_class[23:18]),
    .hd_cells    (hd_cells[47:36]),
    .adm_valid   (adm_valid[7:6]),
    .adm_accept  (adm_accept[7:6]),
    .cd_valid    (cd_valid[3]),
    .cd_port     (cd_port[3]),
    .cd_class    (cd_class[11:9]),
    .cd_first    (cd_first[3]),
    .cd_last     (cd_last[3]),
    .cd_len      (cd_len[47:36]),
    .cd_err      (cd_err[3]),
    .cd_unused   (cd_unused[23:18]),
    .wr_valid    (wr_valid[3]),
    .wr_addr     (wr_addr[43:33]),
    .wr_src      (wr_src[11:9]),
    .rd_valid    (rd_valid[3]),
    .rd_addr     (rd_addr[43:33]),
    .rd_data     (rd_data[255:192]),
    .lk_valid    (lk_valid[3]),
    .lk_we       (lk_we[3]),
    .lk_row      (lk_row[31:24]),
    .lk_wdata    (lk_wdata[127:96]),
    .lk_rdata    (lk_rdata[127:96]),
    .cb_valid    (cb_near_valid[3]),
    .cb_addr     (cb_near_addr[3]),
    .cb_data     (cb_near_data[3]),
    .xoff_req    (xoff_req[7:6])
  );

  // partition 4
  spb_slice u_slice4 (
    .port_tvalid (port_tvalid[9:8]),
    .port_tlast  (port_tlast[9:8]),
    .port_tdata  (port_tdata[319:256]),
    .port_tuser  (port_tuser[139:112]),
    .port_tready (port_tready[9:8]),
    .port_xoff   (port_xoff[9:8]),
    .clk_core    (clk_core),
    .rst_core_n  (slice_rst_n[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .slice_id    (3'd4),
    .xf_sync     (xf_sync[4]),
    .xp_out      (xp_out[279:224]),
    .xp_in       (xp_in[279:224]),
    .hd_valid    (hd_valid[9:8]),
    .hd_bad      (hd_bad[9:8]),
    .hd_class    (hd_class[29:24]),
    .hd_cells    (hd_cells[59:48]),
    .adm_valid   (adm_valid[9:8]),
    .adm_accept  (adm_accept[9:8]),
    .cd_valid    (cd_valid[4]),
    .cd_port     (cd_port[4]),
    .cd_class    (cd_class[14:12]),
    .cd_first    (cd_first[4]),
    .cd_last     (cd_last[4]),
    .cd_len      (cd_len[59:48]),
    .cd_err      (cd_err[4]),
    .cd_unused   (cd_unused[29:24]),
    .wr_valid    (wr_valid[4]),
    .wr_addr     (wr_addr[54:44]),
    .wr_src      (wr_src[14:12]),
    .rd_valid    (rd_valid[4]),
    .rd_addr     (rd_addr[54:44]),
    .rd_data     (rd_data[319:256]),
    .lk_valid    (lk_valid[4]),
    .lk_we       (lk_we[4]),
    .lk_row      (lk_row[39:32]),
    .lk_wdata    (lk_wdata[159:128]),
    .lk_rdata    (lk_rdata[159:128]),
    .cb_valid    (cb_near_valid[4]),
    .cb_addr     (cb_near_addr[4]),
    .cb_data     (cb_near_data[4]),
    .xoff_req    (xoff_req[9:8])
  );

  // partition 5
  spb_slice u_slice5 (
    .port_tvalid (port_tvalid[11:10]),
    .port_tlast  (port_tlast[11:10]),
    .port_tdata  (port_tdata[383:320]),
    .port_tuser  (port_tuser[167:140]),
    .port_tready (port_tready[11:10]),
    .port_xoff   (port_xoff[11:10]),
    .clk_core    (clk_core),
    .rst_core_n  (slice_rst_n[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .slice_id    (3'd5),
    .xf_sync     (xf_sync[5]),
    .xp_out      (xp_out[335:280]),
    .xp_in       (xp_in[335:280]),
    .hd_valid    (hd_valid[11:10]),
    .hd_bad      (hd_bad[11:10]),
    .hd_class    (hd_class[35:30]),
    .hd_cells    (hd_cells[71:60]),
    .adm_valid   (adm_valid[11:10]),
    .adm_accept  (adm_accept[11:10]),
    .cd_valid    (cd_valid[5]),
    .cd_port     (cd_port[5]),
    .cd_class    (cd_class[17:15]),
    .cd_first    (cd_first[5]),
    .cd_last     (cd_last[5]),
    .cd_len      (cd_len[71:60]),
    .cd_err      (cd_err[5]),
    .cd_unused   (cd_unused[35:30]),
    .wr_valid    (wr_valid[5]),
    .wr_addr     (wr_addr[65:55]),
    .wr_src      (wr_src[17:15]),
    .rd_valid    (rd_valid[5]),
    .rd_addr     (rd_addr[65:55]),
    .rd_data     (rd_data[383:320]),
    .lk_valid    (lk_valid[5]),
    .lk_we       (lk_we[5]),
    .lk_row      (lk_row[47:40]),
    .lk_wdata    (lk_wdata[191:160]),
    .lk_rdata    (lk_rdata[191:160]),
    .cb_valid    (cb_near_valid[5]),
    .cb_addr     (cb_near_addr[5]),
    .cb_data     (cb_near_data[5]),
    .xoff_req    (xoff_req[11:10])
  );

  // partition 6
  spb_slice u_slice6 (
    .port_tvalid (port_tvalid[13:12]),
    .port_tlast  (port_tlast[13:12]),
    .port_tdata  (port_tdata[447:384]),
    .port_tuser  (port_tuser[195:168]),
    .port_tready (port_tready[13:12]),
    .port_xoff   (port_xoff[13:12]),
    .clk_core    (clk_core),
    .rst_core_n  (slice_rst_n[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24]),
    .slice_id    (3'd6),
    .xf_sync     (xf_sync[6]),
    .xp_out      (xp_out[391:336]),
    .xp_in       (xp_in[391:336]),
    .hd_valid    (hd_valid[13:12]),
    .hd_bad      (hd_bad[13:12]),
    .hd_class    (hd_class[41:36]),
    .hd_cells    (hd_cells[83:72]),
    .adm_valid   (adm_valid[13:12]),
    .adm_accept  (adm_accept[13:12]),
    .cd_valid    (cd_valid[6]),
    .cd_port     (cd_port[6]),
    .cd_class    (cd_class[20:18]),
    .cd_first    (cd_first[6]),
    .cd_last     (cd_last[6]),
    .cd_len      (cd_len[83:72]),
    .cd_err      (cd_err[6]),
    .cd_unused   (cd_unused[41:36]),
    .wr_valid    (wr_valid[6]),
    .wr_addr     (wr_addr[76:66]),
    .wr_src      (wr_src[20:18]),
    .rd_valid    (rd_valid[6]),
    .rd_addr     (rd_addr[76:66]),
    .rd_data     (rd_data[447:384]),
    .lk_valid    (lk_valid[6]),
    .lk_we       (lk_we[6]),
    .lk_row      (lk_row[55:48]),
    .lk_wdata    (lk_wdata[223:192]),
    .lk_rdata    (lk_rdata[223:192]),
    .cb_valid    (cb_near_valid[6]),
    .cb_addr     (cb_near_addr[6]),
    .cb_data     (cb_near_data[6]),
    .xoff_req    (xoff_req[13:12])
  );

  // partition 7
  spb_slice u_slice7 (
    .port_tvalid (port_tvalid[15:14]),
    .port_tlast  (port_tlast[15:14]),
    .port_tdata  (port_tdata[511:448]),
    .port_tuser  (port_tuser[223:196]),
    .port_tready (port_tready[15:14]),
    .port_xoff   (port_xoff[15:14]),
    .clk_core    (clk_core),
    .rst_core_n  (slice_rst_n[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28]),
    .slice_id    (3'd7),
    .xf_sync     (xf_sync[7]),
    .xp_out      (xp_out[447:392]),
    .xp_in       (xp_in[447:392]),
    .hd_valid    (hd_valid[15:14]),
    .hd_bad      (hd_bad[15:14]),
    .hd_class    (hd_class[47:42]),
    .hd_cells    (hd_cells[95:84]),
    .adm_valid   (adm_valid[15:14]),
    .adm_accept  (adm_accept[15:14]),
    .cd_valid    (cd_valid[7]),
    .cd_port     (cd_port[7]),
    .cd_class    (cd_class[23:21]),
    .cd_first    (cd_first[7]),
    .cd_last     (cd_last[7]),
    .cd_len      (cd_len[95:84]),
    .cd_err      (cd_err[7]),
    .cd_unused   (cd_unused[47:42]),
    .wr_valid    (wr_valid[7]),
    .wr_addr     (wr_addr[87:77]),
    .wr_src      (wr_src[23:21]),
    .rd_valid    (rd_valid[7]),
    .rd_addr     (rd_addr[87:77]),
    .rd_data     (rd_data[511:448]),
    .lk_valid    (lk_valid[7]),
    .lk_we       (lk_we[7]),
    .lk_row      (lk_row[63:56]),
    .lk_wdata    (lk_wdata[255:224]),
    .lk_rdata    (lk_rdata[255:224]),
    .cb_valid    (cb_near_valid[7]),
    .cb_addr     (cb_near_addr[7]),
    .cb_data     (cb_near_data[7]),
    .xoff_req    (xoff_req[15:14])
  );

  // transpose lanes
  spb_xpose_lanes u_lanes (
    .clk    (clk_core),
    .xp_out (xp_out),
    .xp_in  (xp_in)
  );

  // queue manager
  spb_qm u_qm (
    .clk          (clk_core),
    .rst_n        (qm_rst_n),
    .xf_sync      (xf_sync),
    .cd_valid     (cd_valid),
    .cd_port      (cd_port),
    .cd_class     (cd_class),
    .cd_first     (cd_first),
    .cd_last      (cd_last),
    .cd_len       (cd_len),
    .cd_err       (cd_err),
    .cd_unused    (cd_unused),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_src       (wr_src),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .lk_valid     (lk_valid),
    .lk_we        (lk_we),
    .lk_row       (lk_row),
    .lk_wdata     (lk_wdata),
    .lk_rdata     (lk_rdata),
    .sched_strict (sched_strict),
    .sched_weight (sched_weight),
    .rel_valid    (rel_valid),
    .rel_port     (rel_port),
    .rel_class    (rel_class),
    .free_cells   (free_cells),
    .up_tdata     (up_tdata),
    .up_tkeep     (up_tkeep),
    .up_tvalid    (up_tvalid),
    .up_tlast     (up_tlast),
    .up_tuser     (up_tuser),
    .up_tready    (up_tready)
  );

  // admission
  spb_admit u_adm (
    .clk                 (clk_core),
    .rst_n               (adm_rst_n),
    .hd_valid            (hd_valid),
    .hd_bad              (hd_bad),
    .hd_class            (hd_class),
    .hd_cells            (hd_cells),
    .adm_valid           (adm_valid),
    .adm_accept          (adm_accept),
    .cd_valid            (cd_valid),
    .cd_port             (cd_port),
    .cd_class            (cd_class),
    .cd_last             (cd_last),
    .cd_err              (cd_err),
    .cd_unused           (cd_unused),
    .rel_valid           (rel_valid),
    .rel_port            (rel_port),
    .rel_class           (rel_class),
    .reserve             (reserve),
    .port_exp            (port_exp),
    .class_exp           (class_exp),
    .pause               (pause),
    .resume              (resume),
    .reserve_check_valid (reserve_check_valid),
    .reserve_check_port  (reserve_check_port),
    .reserve_check_value (reserve_check_value),
    .reserve_check_done  (reserve_check_done),
    .reserve_ok          (reserve_ok),
    .xoff_req            (xoff_req),
    .committed_port      (committed_port),
    .committed_class     (committed_class),
    .uncommitted         (uncommitted),
    .shared_pool         (shared_pool),
    .admitted_cnt        (admitted_cnt),
    .dropped_cnt         (dropped_cnt),
    .errored_cnt         (errored_cnt)
  );

  // configuration registers
  spb_regs u_regs (
    .clk                 (clk_core),
    .rst_n               (regs_rst_n),
    .acc_valid           (acc_valid),
    .acc_write           (acc_write),
    .acc_addr            (acc_addr),
    .acc_wdata           (acc_wdata),
    .acc_done            (acc_done),
    .acc_refused         (acc_refused),
    .acc_rdata           (acc_rdata),
    .cb_valid            (cb_valid),
    .cb_addr             (cb_addr),
    .cb_data             (cb_data),
    .reserve             (reserve),
    .port_exp            (port_exp),
    .pause               (pause),
    .resume              (resume),
    .class_exp           (class_exp),
    .sched_strict        (sched_strict),
    .sched_weight        (sched_weight),
    .reserve_check_valid (reserve_check_valid),
    .reserve_check_port  (reserve_check_port),
    .reserve_check_value (reserve_check_value),
    .reserve_check_done  (reserve_check_done),
    .reserve_ok          (reserve_ok),
    .free_cells          (free_cells),
    .uncommitted         (uncommitted),
    .shared_pool         (shared_pool),
    .committed_port      (committed_port),
    .committed_class     (committed_class),
    .admitted_cnt        (admitted_cnt),
    .dropped_cnt         (dropped_cnt),
    .errored_cnt         (errored_cnt)
  );

  // configuration crossing
  spb_cfg_cross u_cross (
    .test_mode    (test_mode),
    .mgmt_clk     (mgmt_clk),
    .mgmt_rst_n   (mgmt_rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .resp_valid   (resp_valid),
    .resp_refused (resp_refused),
    .resp_rdata   (resp_rdata),
    .link_ready   (link_ready),
    .clk_core     (clk_core),
    .core_rst_n   (regs_rst_n),
    .acc_valid    (acc_valid),
    .acc_write    (acc_write),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_done     (acc_done),
    .acc_refused  (acc_refused),
    .acc_rdata    (acc_rdata)
  );

  // configuration decoder
  spb_cfg_decoder u_cfg (
    .clk            (mgmt_clk),
    .rst_n          (mgmt_rst_n),
    .cfg_in_tvalid  (cfg_in_tvalid),
    .cfg_in_tready  (cfg_in_tready),
    .cfg_in_tdata   (cfg_in_tdata),
    .cfg_in_tlast   (cfg_in_tlast),
    .cfg_out_tvalid (cfg_out_tvalid),
    .cfg_out_tready (cfg_out_tready),
    .cfg_out_tdata  (cfg_out_tdata),
    .cfg_out_tlast  (cfg_out_tlast),
    .link_ready     (link_ready),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .resp_valid     (resp_valid),
    .resp_refused   (resp_refused),
    .resp_rdata     (resp_rdata)
  );

  // spine scan outputs
  assign scan_out[40:32] = 9'h0;
  assign unused_scan_in = scan_in[40:32];

endmodule
