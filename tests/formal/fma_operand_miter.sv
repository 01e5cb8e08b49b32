module fma_operand_miter #(
  parameter bit FORCE_ISSUE = 1'b1      // 0 compares out_valid alone, with in_valid free
) (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [31:0] a,
  input logic [31:0] b,
  input logic [31:0] c
);

  // WINDOW
  // The check starts from any state of both copies, issues an operation in its first cycle
  // and compares the outputs six cycles later, when that operation leaves the pipeline.
  logic [2:0] step;
  logic       issue;

  initial step = 3'd0;

  always_ff @(posedge clk) begin
    if (step != 3'd7) begin
      step <= step + 3'd1;
    end
  end

  assign issue = in_valid || (FORCE_ISSUE && (step == 3'd0));

  // COPIES
  logic        design_valid;
  logic [31:0] design_result;
  logic        mutant_valid;
  logic [31:0] mutant_result;

  fma_fp32 design (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(issue),
    .a(a),
    .b(b),
    .c(c),
    .out_valid(design_valid),
    .result(design_result)
  );

  fma_fp32_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(issue),
    .a(a),
    .b(b),
    .c(c),
    .out_valid(mutant_valid),
    .result(mutant_result)
  );

  // PROPERTY
  always @* begin
    if (step == 3'd6) begin
      assert (design_valid == mutant_valid);
      if (FORCE_ISSUE && design_valid) begin
        assert (design_result == mutant_result);
      end
    end
  end

endmodule
