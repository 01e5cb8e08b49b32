`timescale 1ns/1ps

module sram_fault_1p (
  input logic clk
);

  // The covariance SRAM, the block's one single-port macro, is numbered after the pairs, as
  // its fail bit is.
  always @(negedge clk)
    if (combining_core_tb.fault_sram == combining_core_tb.ANTENNAS / 2)
      i_SRAM_1P_behavioral_bm_bist.memory[combining_core_tb.fault_address][combining_core_tb.fault_bit] =
        combining_core_tb.fault_value;

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_fault_1p fault (.clk(A_CLK));
