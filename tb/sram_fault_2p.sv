`timescale 1ns/1ps

module sram_fault_2p (
  input logic clk
);

  // SRAM NUMBER
  // The delay SRAM of pair p is number p, as its fail bit is 16+p. The pair is read from the
  // instance name, which holds pairs[p] in the RTL and in a flattened netlist alike.
  int number = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "pairs[")
        number = path.substr(i + 6, path.len() - 1).atoi();
    if (number < 0)
      $error("no pair number in %s", path);
  end

  // STUCK BIT
  // The macros write and read only at rising edges of clk, so a bit rewritten at every falling
  // edge reads as stuck, whatever the memory test writes into it.
  always @(negedge clk)
    if (combining_core_tb.fault_sram == number)
      i_SRAM_2P_behavioral_bm_bist.mem_arr[combining_core_tb.fault_address][combining_core_tb.fault_bit] =
        combining_core_tb.fault_value;

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_fault_2p fault (.clk(A_CLK));
