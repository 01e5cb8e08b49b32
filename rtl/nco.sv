// Phase accumulator of one lane with its staged correction.
module nco (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        init_load,      // cfg_apply, overrides everything else
  input  logic [31:0] init_phase,
  input  logic [31:0] init_rate,

  input  logic        stage_write,
  input  logic [31:0] stage_phase_in,
  input  logic [31:0] stage_rate_in,
  input  logic        load,           // add the staged correction this edge
  input  logic        clear,          // drop the staged correction

  output logic [31:0] phase,
  output logic [31:0] rate
);

  // STAGING
  logic [31:0] stage_phase;
  logic [31:0] stage_rate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_phase <= '0;
      stage_rate <= '0;
    end else if (stage_write) begin
      stage_phase <= stage_phase_in;
      stage_rate <= stage_rate_in;
    end else if (clear) begin
      stage_phase <= '0;
      stage_rate <= '0;
    end
  end

  // ACCUMULATOR
  // Three-operand sums pass a carry-save row before a Brent-Kung prefix adder,
  // so the depth grows with the log of the width whatever synthesis picks.
  function automatic logic [31:0] prefix_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; 2 * span <= 32; span = span * 2) begin
      for (int bit_index = 2 * span - 1; bit_index < 32; bit_index += 2 * span) begin
        generate_bits[bit_index] = generate_bits[bit_index]
                                 | (propagate_bits[bit_index] & generate_bits[bit_index-span]);
        propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index-span];
      end
    end
    for (int span = 16; span >= 1; span = span / 2) begin
      for (int bit_index = 3 * span - 1; bit_index < 32; bit_index += 2 * span) begin
        generate_bits[bit_index] = generate_bits[bit_index]
                                 | (propagate_bits[bit_index] & generate_bits[bit_index-span]);
        propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index-span];
      end
    end
    prefix_add = (a ^ b) ^ {generate_bits[30:0], 1'b0};
  endfunction

  function automatic logic [31:0] add3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    add3 = prefix_add(a ^ b ^ c, {majority[30:0], 1'b0});
  endfunction

  // The commit loads the phase two rate steps early, because the first sample
  // that uses the new values reaches the rotator two edges after cfg_apply.
  logic [31:0] phase_step;
  logic [31:0] rate_step;
  logic [31:0] init_start;

  assign phase_step = load ? stage_phase : '0;
  assign rate_step = load ? stage_rate : '0;
  assign init_start = add3(init_phase, ~{init_rate[30:0], 1'b0}, 32'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      rate <= '0;
    end else if (init_load) begin
      phase <= init_start;
      rate <= init_rate;
    end else begin
      phase <= add3(phase, rate, phase_step);
      rate <= prefix_add(rate, rate_step);
    end
  end

endmodule
