module start_sync_miter #(
  parameter int ANTENNAS = 12,
  parameter bit HOLD_IN_RESET = 1'b0    // 1 for the self-test, a flop that keeps its value in reset
) (
  input logic                clk,
  input logic                rst_n,
  input logic                test_mode,
  input logic                bist_start,
  input logic                run,
  input logic                filter_en,
  input logic [ANTENNAS/2:0] sram_fail
);

  logic rst_sync_n;

  reset_sync reset_release (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  // DESIGN
  logic start_design;

  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) start_sync (
    .clk(clk),
    .rst_n(rst_sync_n),
    .d(bist_start),
    .q(start_design)
  );

  // MUTANT
  // The second flop has lost its reset and loads at every clk edge, also in reset. The
  // self-test's flop holds its value while in reset instead, which a test can see.
  logic mutant_meta;
  logic start_mutant;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      mutant_meta <= 1'b1;
    end else begin
      mutant_meta <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!HOLD_IN_RESET || rst_sync_n) begin
      start_mutant <= mutant_meta;
    end
  end

  // MEMORY TEST BEHIND EACH
  typedef struct packed {
    logic        en;
    logic        men;
    logic        wen;
    logic        ren;
    logic        port;
    logic [7:0]  addr;
    logic [31:0] din;
    logic        compare;
    logic [31:0] expect_word;
    logic        clear;
    logic        busy;
    logic        done;
    logic        fail;
    logic        restart;
  } outputs_t;

  outputs_t design_out;
  outputs_t mutant_out;

  mbist #(
    .ANTENNAS(ANTENNAS)
  ) design_test (
    .clk(clk),
    .rst_n(rst_sync_n),
    .test_mode(test_mode),
    .bist_start_sync(start_design),
    .run(run),
    .filter_en(filter_en),
    .bist_en(design_out.en),
    .bist_men(design_out.men),
    .bist_wen(design_out.wen),
    .bist_ren(design_out.ren),
    .bist_port(design_out.port),
    .bist_addr(design_out.addr),
    .bist_din(design_out.din),
    .bist_compare(design_out.compare),
    .bist_expect(design_out.expect_word),
    .bist_clear(design_out.clear),
    .sram_fail(sram_fail),
    .bist_busy(design_out.busy),
    .bist_done(design_out.done),
    .bist_fail(design_out.fail),
    .bist_restart(design_out.restart)
  );

  mbist #(
    .ANTENNAS(ANTENNAS)
  ) mutant_test (
    .clk(clk),
    .rst_n(rst_sync_n),
    .test_mode(test_mode),
    .bist_start_sync(start_mutant),
    .run(run),
    .filter_en(filter_en),
    .bist_en(mutant_out.en),
    .bist_men(mutant_out.men),
    .bist_wen(mutant_out.wen),
    .bist_ren(mutant_out.ren),
    .bist_port(mutant_out.port),
    .bist_addr(mutant_out.addr),
    .bist_din(mutant_out.din),
    .bist_compare(mutant_out.compare),
    .bist_expect(mutant_out.expect_word),
    .bist_clear(mutant_out.clear),
    .sram_fail(sram_fail),
    .bist_busy(mutant_out.busy),
    .bist_done(mutant_out.done),
    .bist_fail(mutant_out.fail),
    .bist_restart(mutant_out.restart)
  );

  // PROPERTY
  // Every register starts at an arbitrary value, and outputs count from the first rst_n on.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @($global_clock) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @* begin
    if (reset_seen) begin
      assert (design_out == mutant_out);
    end
  end

endmodule
