// Two-port 256x32 SRAM macro with its memory-test port and read comparator.
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,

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
  // The macro forbids any access in the cycle on each side of a BIST_EN change.
  // BIST_EN reaches the pins one cycle after the request, and the functional
  // enables stay low from the request until two cycles after it is withdrawn.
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
  logic a_men_pin;
  logic b_men_pin;
  logic bist_en_macro;
  logic a_bist_men;
  logic b_bist_men;

  assign a_men_pin = a_men & ~functional_block;
  assign b_men_pin = b_men & ~functional_block;
  assign bist_en_macro = bist_en_pin & ~test_mode;
  assign a_bist_men = bist_men & ~bist_port & ~test_mode;
  assign b_bist_men = bist_men & bist_port & ~test_mode;

  RM_IHPSG13_2P_256x32_c2_bm_bist macro (
    .A_CLK(clk),
    .A_MEN(a_men_pin),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_macro),
    .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(b_men_pin),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en_macro),
    .B_BIST_MEN(b_bist_men),
    .B_BIST_WEN(bist_wen),
    .B_BIST_REN(bist_ren),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN(bist_din),
    .B_BIST_BM({32{1'b1}})
  );

  // READ COMPARE
  // The slow corner's clock-to-output leaves room only for the port select and
  // one XOR after DOUT, so the bit differences are registered before the OR.
  logic        compare_pending;
  logic        compare_port;
  logic [31:0] compare_expect;
  logic        check_pending;
  logic [31:0] difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      check_pending <= 1'b0;
    end else begin
      compare_pending <= bist_compare;
      check_pending <= compare_pending;
    end
  end

  always_ff @(posedge clk) begin
    compare_port <= bist_port;
    compare_expect <= bist_expect;
    difference <= (compare_port ? b_dout : a_dout) ^ compare_expect;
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
