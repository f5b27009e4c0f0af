// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam int Cycles = `SCAN_CYCLES;
  localparam real HalfPeriod = `SCAN_PERIOD_NS / 2.0;

  logic clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;
  logic [Chains-1:0] patterns [0:Cycles-1];

  // Inputs left open float, which only reaches the functional data pins
  `SCAN_DUT dut (
    .clk_core(clock),
`ifdef SCAN_MGMT_CLOCK
    .mgmt_clk(clock),
    .rst_mgmt_n(1'b1),
`endif
    .rst_core_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    string pattern_file;
    string response_file;
    int responses;

    // open the pattern and response files
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("responses=%s", response_file)) begin
      $fatal(1, "scan shift: +patterns= and +responses= are needed");
    end
    $readmemb(pattern_file, patterns);
    responses = $fopen(response_file, "w");
    if (responses == 0) begin
      $fatal(1, "scan shift: can't write %s", response_file);
    end

    // shift, recording scan_out just before each rising edge
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      scan_in = patterns[cycle];
      #(HalfPeriod - 1.0);
      $fwrite(responses, "%b\n", scan_out);
      #1.0 clock = 1'b1;
      #(HalfPeriod) clock = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, Cycles);
      end
    end
    $fclose(responses);
    $finish;
  end

endmodule
