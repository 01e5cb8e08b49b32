// Single-port 256x32 SRAM macro with its memory-test port and read comparator.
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

  // TEST PORT SWITCH
  // Same sequencing as the two-port wrapper: BIST_EN one cycle late at the pins,
  // and the functional enable low around every change.
  logic bist_en_pin;
  logic bist_en_hold;
  logic functional_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_pin <= 1'b0;
      bist_en_hold <= 1'b0;
    end else begin
      bist_en_pin <= bist_en;
      bist_en_hold <= bist_en_pin;
    end
  end

  assign functional_block = bist_en | bist_en_pin | bist_en_hold | test_mode;

  // MACRO
  // Accesses addressed to port B are for the two-port macros only.
  logic men_pin;
  logic bist_en_macro;
  logic bist_men_pin;

  assign men_pin = men & ~functional_block;
  assign bist_en_macro = bist_en_pin & ~test_mode;
  assign bist_men_pin = bist_men & ~bist_port & ~test_mode;

  RM_IHPSG13_1P_256x32_c2_bm_bist macro (
    .A_CLK(clk),
    .A_MEN(men_pin),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_macro),
    .A_BIST_MEN(bist_men_pin),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({32{1'b1}})
  );

  // READ COMPARE
  // DOUT arrives late in the cycle, so the bit differences are registered first.
  logic        compare_pending;
  logic [31:0] compare_expect;
  logic        check_pending;
  logic [31:0] difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      check_pending <= 1'b0;
    end else begin
      compare_pending <= bist_compare & ~bist_port;
      check_pending <= compare_pending;
    end
  end

  always_ff @(posedge clk) begin
    compare_expect <= bist_expect;
    difference <= dout ^ compare_expect;
  end

  // STICKY FAIL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_pending && (difference != '0)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
