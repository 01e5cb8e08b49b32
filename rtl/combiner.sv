// Sum of the enabled lanes, its output register and the sum accumulator.
module combiner #(
  parameter int ANTENNAS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [ANTENNAS*10-1:0] lane_i,     // transport registers, already masked
  input  logic [ANTENNAS*10-1:0] lane_q,
  input  logic                   valid,      // decision for the sample in the carry-save stage
  input  logic                   marker,     // first output after a commit
  input  logic                   enabled,    // some lane enabled for this output

  input  logic                   run,
  input  logic                   dump,

  output logic [31:0]            dm_sample,
  output logic                   dm_valid,

  output logic [15:0]            sum_i,      // center copy for the correlators
  output logic [15:0]            sum_q,
  output logic                   sum_valid,

  output logic [39:0]            sum_dump_i,
  output logic [39:0]            sum_dump_q,
  output logic                   sum_qualified
);

  localparam int OPERANDS = 12;

  // CARRY-SAVE TREE
  // Twelve operands reduce to two in five levels of full adders. Missing
  // lanes enter as zero and fold away in synthesis.
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b,
                                           input logic [15:0] c);
    logic [15:0] partial;
    logic [15:0] carry;
    partial = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    compress = {carry[14:0], 1'b0, partial};
  endfunction

  function automatic logic [31:0] reduce(input logic [OPERANDS*16-1:0] operands);
    logic [15:0] level1 [8];
    logic [15:0] level2 [6];
    logic [15:0] level3 [4];
    logic [15:0] level4 [3];
    logic [31:0] pair;
    for (int g = 0; g < 4; g++) begin
      pair = compress(operands[(3*g)*16 +: 16], operands[(3*g+1)*16 +: 16],
                      operands[(3*g+2)*16 +: 16]);
      level1[2*g] = pair[15:0];
      level1[2*g+1] = pair[31:16];
    end
    for (int g = 0; g < 2; g++) begin
      pair = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g] = pair[15:0];
      level2[2*g+1] = pair[31:16];
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int g = 0; g < 2; g++) begin
      pair = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g] = pair[15:0];
      level3[2*g+1] = pair[31:16];
    end
    pair = compress(level3[0], level3[1], level3[2]);
    level4[0] = pair[15:0];
    level4[1] = pair[31:16];
    level4[2] = level3[3];
    reduce = compress(level4[0], level4[1], level4[2]);
  endfunction

  logic [OPERANDS*16-1:0] operands_i;
  logic [OPERANDS*16-1:0] operands_q;

  always_comb begin
    operands_i = '0;
    operands_q = '0;
    for (int k = 0; k < ANTENNAS; k++) begin
      operands_i[k*16 +: 16] = {{6{lane_i[k*10+9]}}, lane_i[k*10 +: 10]};
      operands_q[k*16 +: 16] = {{6{lane_q[k*10+9]}}, lane_q[k*10 +: 10]};
    end
  end

  logic [31:0] saved_i;
  logic [31:0] saved_q;
  logic        saved_valid;
  logic        saved_marker;
  logic        saved_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_i <= '0;
      saved_q <= '0;
      saved_valid <= 1'b0;
      saved_marker <= 1'b0;
      saved_enabled <= 1'b0;
    end else begin
      saved_i <= reduce(operands_i);
      saved_q <= reduce(operands_q);
      saved_valid <= valid;
      saved_marker <= marker;
      saved_enabled <= enabled;
    end
  end

  // FINAL ADDER
  // A parallel-prefix adder, because the route to the east edge shares this stage.
  function automatic logic [15:0] prefix_add(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] next_generate;
    logic [15:0] next_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 16; span = span * 2) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int bit_index = span; bit_index < 16; bit_index++) begin
        next_generate[bit_index] = generate_bits[bit_index]
                                 | (propagate_bits[bit_index] & generate_bits[bit_index-span]);
        next_propagate[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index-span];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    prefix_add = (a ^ b) ^ {generate_bits[14:0], 1'b0};
  endfunction

  logic [15:0] total_i;
  logic [15:0] total_q;

  assign total_i = prefix_add(saved_i[15:0], saved_i[31:16]);
  assign total_q = prefix_add(saved_q[15:0], saved_q[31:16]);

  // OUTPUT REGISTERS
  // The east-edge register and the center copy load the same sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_sample <= '0;
      dm_valid <= 1'b0;
    end else begin
      dm_sample <= {total_i, total_q};
      dm_valid <= saved_valid;
    end
  end

  logic sum_marker;
  logic sum_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      sum_valid <= 1'b0;
      sum_marker <= 1'b0;
      sum_enabled <= 1'b0;
    end else begin
      sum_i <= total_i;
      sum_q <= total_q;
      sum_valid <= saved_valid;
      sum_marker <= saved_marker;
      sum_enabled <= saved_enabled;
    end
  end

  // SUM DELAY
  // Four stages, so the sum accumulator closes its interval on the same
  // output as the correlators.
  logic [15:0] delayed_i [4];
  logic [15:0] delayed_q [4];
  logic [2:0]  delayed_valid;
  logic [3:0]  delayed_marker;
  logic [3:0]  delayed_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        delayed_i[s] <= '0;
        delayed_q[s] <= '0;
      end
      delayed_valid <= '0;
      delayed_marker <= '0;
      delayed_enabled <= '0;
    end else begin
      delayed_i[0] <= sum_i;
      delayed_q[0] <= sum_q;
      for (int s = 1; s < 3; s++) begin
        delayed_i[s] <= delayed_i[s-1];
        delayed_q[s] <= delayed_q[s-1];
      end
      // An invalid sum enters the last stage as zero, off the accumulator's path.
      delayed_i[3] <= delayed_valid[2] ? delayed_i[2] : '0;
      delayed_q[3] <= delayed_valid[2] ? delayed_q[2] : '0;
      delayed_valid <= {delayed_valid[1:0], sum_valid};
      delayed_marker <= {delayed_marker[2:0], sum_marker};
      delayed_enabled <= {delayed_enabled[2:0], sum_enabled};
    end
  end

  // SUM ACCUMULATOR
  // Brent-Kung prefix adder, for the same reason as in the correlators.
  function automatic logic [39:0] accumulate(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] generate_bits;
    logic [39:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; 2 * span <= 40; span = span * 2) begin
      for (int bit_index = 2 * span - 1; bit_index < 40; bit_index += 2 * span) begin
        generate_bits[bit_index] = generate_bits[bit_index]
                                 | (propagate_bits[bit_index] & generate_bits[bit_index-span]);
        propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index-span];
      end
    end
    for (int span = 16; span >= 1; span = span / 2) begin
      for (int bit_index = 3 * span - 1; bit_index < 40; bit_index += 2 * span) begin
        generate_bits[bit_index] = generate_bits[bit_index]
                                 | (propagate_bits[bit_index] & generate_bits[bit_index-span]);
        propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index-span];
      end
    end
    accumulate = (a ^ b) ^ {generate_bits[38:0], 1'b0};
  endfunction

  logic [39:0] add_i;
  logic [39:0] add_q;
  logic [39:0] acc_i;
  logic [39:0] acc_q;

  assign add_i = {{24{delayed_i[3][15]}}, delayed_i[3]};
  assign add_q = {{24{delayed_q[3][15]}}, delayed_q[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
      sum_dump_i <= '0;
      sum_dump_q <= '0;
    end else if (dump) begin
      acc_i <= add_i;
      acc_q <= add_q;
      sum_dump_i <= acc_i;
      sum_dump_q <= acc_q;
    end else begin
      acc_i <= accumulate(acc_i, add_i);
      acc_q <= accumulate(acc_q, add_q);
    end
  end

  // QUALIFICATION
  // The interval counts for the Doppler measurement only if it ran with RUN
  // set, with some lane enabled and without a commit inside it.
  logic broken;
  logic interval_broken;

  assign broken = delayed_marker[3] | ~delayed_enabled[3] | ~run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_broken <= 1'b1;
      sum_qualified <= 1'b0;
    end else if (dump) begin
      interval_broken <= broken;
      sum_qualified <= ~interval_broken;
    end else if (broken) begin
      interval_broken <= 1'b1;
    end
  end

endmodule
