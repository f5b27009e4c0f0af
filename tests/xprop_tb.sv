// Control outputs after reset, from an unknown start

`timescale 1ns/1ps

module xprop_tb;

  localparam real CorePeriod = 1.0;
  localparam real MgmtPeriod = 3.2;
  localparam int ResetCycles = 20;
  localparam int CheckCycles = 500;

  logic clk_core = 1'b0;
  logic mgmt_clk = 1'b0;
  logic rst_core_n;
  logic rst_mgmt_n;

  logic [15:0]  port_tvalid = '0;
  logic [15:0]  port_tlast = '0;
  logic [511:0] port_tdata = '0;
  logic [223:0] port_tuser = '0;
  wire  [15:0]  port_tready;
  wire  [15:0]  port_xoff;
  wire  [511:0] up_tdata;
  wire  [63:0]  up_tkeep;
  wire          up_tvalid;
  wire          up_tlast;
  wire  [21:0]  up_tuser;
  logic         up_tready = 1'b1;
  logic         cfg_in_tvalid = 1'b0;
  logic [31:0]  cfg_in_tdata = '0;
  logic         cfg_in_tlast = 1'b0;
  wire          cfg_in_tready;
  wire          cfg_out_tvalid;
  wire  [31:0]  cfg_out_tdata;
  wire          cfg_out_tlast;
  logic         cfg_out_tready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [40:0]  scan_in = '0;
  wire  [40:0]  scan_out;

  int core_unknown = 0;
  int mgmt_unknown = 0;
  int core_checked = 0;
  int mgmt_checked = 0;
  bit checking = 1'b0;

  spb_top dut (.*);

  always #(CorePeriod / 2) clk_core = ~clk_core;
  always #(MgmtPeriod / 2) mgmt_clk = ~mgmt_clk;

  // Control outputs and the spine's control wires to and from the partitions
  wire [153:0] core_controls = {
    port_tready, port_xoff, up_tvalid, up_tlast,
    dut.hd_valid, dut.cd_valid, dut.cd_first, dut.cd_last, dut.adm_valid,
    dut.wr_valid, dut.rd_valid, dut.lk_valid, dut.lk_we, dut.cb_valid, dut.xf_sync, dut.xoff_req
  };
  wire [2:0] mgmt_controls = {cfg_in_tready, cfg_out_tvalid, cfg_out_tlast};

  // sample in the middle of each clock's cycle
  always @(negedge clk_core) begin
    if (checking) begin
      core_checked++;
      if ($isunknown(core_controls)) begin
        core_unknown++;
        if (core_unknown <= 10) begin
          $display("xprop: %t clk_core outputs unknown: tready %b xoff %b up_tvalid %b up_tlast %b hd_valid %b cd_valid %b adm_valid %b wr_valid %b rd_valid %b lk_valid %b lk_we %b cb_valid %b xf_sync %b xoff_req %b",
                   $realtime, port_tready, port_xoff, up_tvalid, up_tlast, dut.hd_valid, dut.cd_valid, dut.adm_valid,
                   dut.wr_valid, dut.rd_valid, dut.lk_valid, dut.lk_we, dut.cb_valid, dut.xf_sync, dut.xoff_req);
        end
      end
    end
  end

  always @(negedge mgmt_clk) begin
    if (checking) begin
      mgmt_checked++;
      if ($isunknown(mgmt_controls)) begin
        mgmt_unknown++;
        if (mgmt_unknown <= 10) begin
          $display("xprop: %t mgmt_clk outputs unknown: cfg_in_tready %b cfg_out_tvalid %b cfg_out_tlast %b",
                   $realtime, cfg_in_tready, cfg_out_tvalid, cfg_out_tlast);
        end
      end
    end
  end

  initial begin
    // assert both resets from the first instant
    $timeformat(-9, 1, " ns", 0);
    rst_core_n = 1'b0;
    rst_mgmt_n = 1'b0;
    $display("xprop: both resets asserted for %0d mgmt_clk cycles", ResetCycles);
    repeat (ResetCycles) @(posedge mgmt_clk);

    // release each reset on its own clock
    @(negedge mgmt_clk) rst_mgmt_n = 1'b1;
    @(negedge clk_core) rst_core_n = 1'b1;
    $display("xprop: resets released at %t, checking %0d clk_core cycles", $realtime, CheckCycles);

    // check from the first cycle after the release
    @(posedge clk_core) checking = 1'b1;
    for (int cycle = 1; cycle <= CheckCycles; cycle++) begin
      @(posedge clk_core);
      if (cycle % 100 == 0) begin
        $display("xprop: %0d cycles, %0d clk_core and %0d mgmt_clk samples unknown", cycle, core_unknown, mgmt_unknown);
      end
    end
    checking = 1'b0;

    // report
    $display("xprop: %0d clk_core samples of %0d control bits, %0d unknown", core_checked, $bits(core_controls), core_unknown);
    $display("xprop: %0d mgmt_clk samples of %0d control bits, %0d unknown", mgmt_checked, $bits(mgmt_controls), mgmt_unknown);
    if (core_unknown != 0 || mgmt_unknown != 0 || core_checked < CheckCycles) begin
      $error("xprop: control outputs unknown after reset");
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
