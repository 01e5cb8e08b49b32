// Unit testbench of fma_fp32 against the vectors of the reference model.
module tb_fma_fp32 #(
  parameter int MAX_VECTORS = 65536
);

  localparam int LATENCY = 5;
  localparam logic [127:0] NO_VECTOR = '1;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic        out_valid;
  logic [31:0] result;

  fma_fp32 dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .a(a),
    .b(b),
    .c(c),
    .out_valid(out_valid),
    .result(result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // VECTORS

  logic [127:0] vectors [MAX_VECTORS];
  int           vector_count;
  string        vector_file;

  initial begin
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = NO_VECTOR;
    end
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/fma/vectors.hex";
    end
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] != NO_VECTOR) begin
      vector_count++;
    end
  end

  // STIMULUS

  int issue_index;  // vector on the inputs, -1 for a bubble
  int bubbles;

  task automatic drive_bubble();
    in_valid = 1'b0;
    issue_index = -1;
    a = $urandom();
    b = $urandom();
    c = $urandom();
    bubbles++;
  endtask

  initial begin
    int next;
    bit reset_done;
    rst_n = 1'b0;
    in_valid = 1'b0;
    issue_index = -1;
    a = '0;
    b = '0;
    c = '0;
    bubbles = 0;
    reset_done = 1'b0;
    repeat (3) @(negedge clk);
    if (vector_count == 0) begin
      $fatal(1, "no vectors read from %s", vector_file);
    end
    rst_n = 1'b1;

    next = 0;
    while (next < vector_count) begin
      @(negedge clk);
      if (!reset_done && next == vector_count / 2) begin
        // A reset in mid traffic must drop every operation in flight.
        reset_done = 1'b1;
        rst_n = 1'b0;
        drive_bubble();
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
      end else if ($urandom_range(7) == 0) begin
        drive_bubble();
      end else begin
        in_valid = 1'b1;
        issue_index = next;
        a = vectors[next][127:96];
        b = vectors[next][95:64];
        c = vectors[next][63:32];
        next++;
      end
    end
    @(negedge clk);
    drive_bubble();
    repeat (LATENCY + 2) @(negedge clk);
    $display("PASS fma_fp32: %0d vectors from %s, %0d results checked, %0d bubbles", vector_count, vector_file, checked, bubbles);
    $finish;
  end

  // EXPECTED PIPELINE

  // expected_index[k] holds the vector taken k edges before the input register, -1 for none
  int expected_index [LATENCY + 1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= LATENCY; stage++) begin
        expected_index[stage] <= -1;
      end
    end else begin
      expected_index[0] <= in_valid ? issue_index : -1;
      for (int stage = 1; stage <= LATENCY; stage++) begin
        expected_index[stage] <= expected_index[stage - 1];
      end
    end
  end

  // CHECK

  int checked;

  initial begin
    checked = 0;
  end

  always @(negedge clk) begin
    int index;
    index = expected_index[LATENCY];
    if (out_valid !== (index >= 0)) begin
      $fatal(1, "out_valid %b, expected %b (vector %0d)", out_valid, index >= 0, index);
    end
    if (index >= 0) begin
      if (result !== vectors[index][31:0]) begin
        $fatal(1, "vector %0d: %h * %h + %h gave %h, expected %h", index, vectors[index][127:96], vectors[index][95:64], vectors[index][63:32], result, vectors[index][31:0]);
      end
      checked <= checked + 1;
    end
  end

endmodule
