`timescale 1ns/1ps

module output_scoreboard #(
  parameter int EXPECT_WORDS = 1 << 16,
  parameter int HISTORY = 1 << 12,
  parameter int BLOCK = 16
) (
  input logic        clk,
  input logic [31:0] dm_sample,
  input logic        dm_valid,
  input int          edge_count
);

  localparam int IDLE = 0;
  localparam int QUIET = 1;
  localparam int COMPARE = 2;
  localparam logic [31:0] FNV_BASIS = 32'h811C9DC5;
  localparam logic [31:0] FNV_PRIME = 32'h01000193;

  logic [31:0] expected [0:EXPECT_WORDS-1];
  logic [31:0] history_sample [0:HISTORY-1];
  logic        history_valid [0:HISTORY-1];

  string run_name;
  string generator_options;
  int errors = 0;
  int mismatches;
  int mode;
  int segment;
  int first_edge;       // edge that takes sample 0 of the segment
  int length;
  int base;
  int care_start;
  bit checked;
  int newest;
  logic [31:0] signature;
  int window_first;
  int window_last;
  int window_cycles;
  int window_samples;
  int compared;
  realtime stop_time;     // a reset may fall in the same step as a clk edge

  initial begin
    mismatches = 0;
    mode = QUIET;
    segment = -1;
    first_edge = 0;
    length = 0;
    newest = -1;
    signature = FNV_BASIS;
    window_first = -1;
    window_last = -1;
    window_cycles = 0;
    window_samples = 0;
    compared = 0;
    stop_time = 0;
  end

  task automatic note(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: output: %s", $realtime, text);
  endtask

  // The bench calls this from its own initial block, which a simulator may run before the one
  // above, so the array is cleared here rather than there.
  task automatic load(input string path);
    for (int i = 0; i < EXPECT_WORDS; i++)
      expected[i] = '0;
    $readmemh(path, expected);
  endtask

  task automatic start(input int number, input int edge_index, input int cycles, input int offset,
                       input int care, input bit check);
    segment = number;
    first_edge = edge_index;
    length = cycles;
    base = offset;
    care_start = care;
    checked = check;
    newest = -1;
    signature = FNV_BASIS;
    mode = COMPARE;
  endtask

  task automatic stop(input bit quiet);
    mode = quiet ? QUIET : IDLE;
    stop_time = $realtime;
  endtask

  function automatic logic [31:0] fold(input logic [31:0] value, input logic valid,
                                       input logic [31:0] sample);
    logic [7:0] bytes [5];
    bytes[0] = {7'b0, valid};
    bytes[1] = sample[31:24];
    bytes[2] = sample[23:16];
    bytes[3] = sample[15:8];
    bytes[4] = sample[7:0];
    for (int i = 0; i < 5; i++)
      value = (value ^ {24'b0, bytes[i]}) * FNV_PRIME;
    return value;
  endfunction

  function automatic bit held(input int cycle);
    return cycle >= 0 && cycle <= newest && newest - cycle < HISTORY;
  endfunction

  function automatic logic sample_valid(input int cycle);
    return history_valid[cycle % HISTORY];
  endfunction

  function automatic logic [31:0] sample_at(input int cycle);
    return history_sample[cycle % HISTORY];
  endfunction

  task automatic report_block(input int last, input logic [31:0] seen);
    int first;
    first = last - (last % BLOCK);
    mismatches++;
    note($sformatf("segment %0d outputs %0d to %0d differ from the model (signature %08x, expected %08x)",
                   segment, first, last, seen, expected[base + last / BLOCK]));
    if (mismatches <= 3) begin
      for (int cycle = first; cycle <= last; cycle++)
        $display("  output %0d: dm_valid %0d dm_sample %08x", cycle, sample_valid(cycle),
                 sample_at(cycle));
      $display("  expected: python3 model/gen_vectors.py %s--show %s %0d %0d %0d", generator_options,
               run_name, segment, first, last);
    end
  endtask

  // CHECK EVERY OUTPUT CYCLE
  always @(negedge clk) begin
    int cycle;
    logic [31:0] sample;
    cycle = edge_count - first_edge;
    if (mode == QUIET) begin
      if (dm_valid !== 1'b0 && $realtime > stop_time)
        note("dm_valid high while the datapath is idle or in reset");
    end else if (mode == COMPARE) begin
      if (cycle < 0) begin
        if (dm_valid !== 1'b0)
          note($sformatf("dm_valid high before the first sample of segment %0d", segment));
      end else begin
        history_valid[cycle % HISTORY] = dm_valid;
        history_sample[cycle % HISTORY] = dm_sample;
        newest = cycle;
        if (cycle < length) begin
          if (cycle >= window_first && cycle < window_last) begin
            window_cycles++;
            if (dm_valid === 1'b1)
              window_samples++;
          end
          if (checked) begin
            sample = (dm_valid !== 1'b1 && cycle < care_start) ? 32'b0 : dm_sample;
            signature = fold(signature, dm_valid, sample);
            compared++;
            if (cycle % BLOCK == BLOCK - 1 || cycle == length - 1) begin
              if (signature !== expected[base + cycle / BLOCK])
                report_block(cycle, signature);
              signature = FNV_BASIS;
            end
          end
        end
      end
    end
  end

endmodule
