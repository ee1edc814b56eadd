`timescale 1ns/10ps

module scan_shift_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam int Cycles = `SCAN_CYCLES;
  localparam realtime Period = `SCAN_PERIOD * 1ns;

  logic              clk = 1'b0;
  logic [Chains-1:0] scan_in;
  wire  [Chains-1:0] scan_out;
  logic [Chains-1:0] stimulus [Cycles];
  int                trace;

  // every clock port on clk, resets released, scan_en and test_mode high, other inputs low
  `include "scan_shift_dut.svh"

  always #(Period / 2) clk = ~clk;

  // scan_in changes and scan_out is sampled on the falling edge, half a period from every shift
  initial begin
    $readmemb(`SCAN_STIMULUS, stimulus);
    trace = $fopen(`SCAN_TRACE, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", `SCAN_TRACE);
    end
    scan_in = stimulus[0];
    for (int cycle = 1; cycle <= Cycles; cycle++) begin
      @(negedge clk);
      $fwrite(trace, "%b\n", scan_out);
      if (cycle < Cycles) begin
        scan_in = stimulus[cycle];
      end
    end
    $fclose(trace);
    $finish;
  end

endmodule
