`timescale 1ns/1ps

module sram_fault (
  input logic clk
);

`ifdef TB_A12
  localparam int PAIRS = 6;
  `define FAULT_CORE combining_core_tb.dut.core
`else
  localparam int PAIRS = 5;
  `define FAULT_CORE combining_core_tb.dut
`endif

  int   sram = -1;                      // delay SRAMs 0 to PAIRS-1, then the covariance SRAM
  int   address;
  int   bit_index;
  logic value;

  task automatic arm(input int which, input int word_address, input int word_bit,
                     input logic stuck);
    sram = which;
    address = word_address;
    bit_index = word_bit;
    value = stuck;
  endtask

  // STUCK BIT
  // The macros write and read only at rising edges of clk, so a bit rewritten at every falling
  // edge reads as stuck, whatever the memory test writes into it.
  always @(negedge clk) begin
    case (sram)
      0: `FAULT_CORE.pairs[0].align.memory.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
      1: `FAULT_CORE.pairs[1].align.memory.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
      2: `FAULT_CORE.pairs[2].align.memory.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
      3: `FAULT_CORE.pairs[3].align.memory.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
      4: `FAULT_CORE.pairs[4].align.memory.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
`ifdef TB_A12
      5: `FAULT_CORE.pairs[5].align.memory.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
`endif
      PAIRS: `FAULT_CORE.filter.covariance.macro.i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      default: ;
    endcase
  end

  `undef FAULT_CORE

endmodule
