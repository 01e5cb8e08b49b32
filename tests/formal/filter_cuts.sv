// CUT UNITS
// Each unit below keeps the ports of its RTL module and leaves every output
// undriven, which the proof script turns into a free input. The miter makes
// these outputs equal between its copies and asserts their inputs equal, so
// equal inputs into a unit give equal outputs from it.

module fma_fp32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] result
);
endmodule

module filter_sequencer #(
  parameter int ANTENNAS = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start_update,
  input  logic [ANTENNAS-1:0] start_mask,
  input  logic                start_doppler,
  input  logic                start_init,
  output logic                read_en,
  output logic [6:0]          read_address,
  output logic                load_en,
  output logic [3:0]          load_index,
  output logic                init_write,
  output logic [6:0]          init_address,
  output logic [1:0]          init_kind,
  output logic                init_last,
  output logic                fma_en,
  output logic [3:0]          fma_code,
  output logic [3:0]          fma_row,
  output logic [3:0]          fma_column,
  output logic [6:0]          fma_address,
  output logic                cordic_start,
  output logic                cordic_sum,
  output logic [3:0]          cordic_lane,
  output logic                convert_en,
  output logic                convert_rate,
  output logic [3:0]          convert_lane,
  output logic                correct
);
endmodule

module cordic_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [39:0] in_i,
  input  logic [39:0] in_q,
  output logic        done,
  output logic [15:0] phase
);
endmodule

module sram_1p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_port,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic        bist_compare,
  input  logic [31:0] bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);
endmodule
