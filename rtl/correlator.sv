// Correlation of one lane's sample with its reference over a dump interval.
module correlator (
  input  logic        clk,              // free running, qualification only
  input  logic        lane_clk,
  input  logic        rst_n,

  input  logic        lane_running,     // lane clock gate enable this cycle
  input  logic        restart,          // first edge of the lane clock after a stop
  input  logic        run,
  input  logic        dump,
  input  logic [2:0]  ref_shift,

  input  logic [9:0]  transport_i,
  input  logic [9:0]  transport_q,
  input  logic        transport_enable,
  input  logic [15:0] sum_i,
  input  logic [15:0] sum_q,
  input  logic        sum_valid,

  output logic [39:0] dump_i,
  output logic [39:0] dump_q,
  output logic        qualified
);

  // OWN SAMPLE DELAY
  // own[1] lines up with the sum register, own[3] with the reference.
  logic [9:0] own_i [4];
  logic [9:0] own_q [4];
  logic [5:0] enable_pipe;
  logic [2:0] valid_pipe;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        own_i[s] <= '0;
        own_q[s] <= '0;
      end
    end else begin
      own_i[0] <= transport_i;
      own_q[0] <= transport_q;
      for (int s = 1; s < 4; s++) begin
        own_i[s] <= own_i[s-1];
        own_q[s] <= own_q[s-1];
      end
    end
  end

  // Flags still in flight when the clock stopped belong to the old interval.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_pipe <= '0;
      valid_pipe <= '0;
    end else if (restart) begin
      enable_pipe <= '0;
      valid_pipe <= '0;
    end else begin
      enable_pipe <= {enable_pipe[4:0], transport_enable};
      valid_pipe <= {valid_pipe[1:0], sum_valid};
    end
  end

  // REFERENCE
  // The difference is shifted and its rounding decided in one stage, and the
  // increment and saturation follow in the next. Rounding never carries a
  // value out of range that was in range, except 127, which saturates anyway.
  logic [15:0] difference_i;
  logic [15:0] difference_q;
  logic [15:0] shifted_i;
  logic [15:0] shifted_q;
  logic        round_up_i;
  logic        round_up_q;
  logic [7:0]  ref_i;
  logic [7:0]  ref_q;

  assign difference_i = sum_i - {{6{own_i[1][9]}}, own_i[1]};
  assign difference_q = sum_q - {{6{own_q[1][9]}}, own_q[1]};

  function automatic logic [16:0] shift_round(input logic [15:0] value, input logic [2:0] shift);
    logic [15:0] shifted;
    logic [15:0] below_mask;
    logic        round_bit;
    logic        sticky;
    shifted = $signed(value) >>> shift;
    below_mask = ((16'd1 << shift) >> 1) - 16'd1;
    round_bit = (shift != 3'd0) && value[{1'b0, shift} - 4'd1];
    sticky = |(value & below_mask);
    shift_round = {round_bit & (sticky | shifted[0]), shifted};
  endfunction

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_i <= '0;
      shifted_q <= '0;
      round_up_i <= 1'b0;
      round_up_q <= 1'b0;
    end else begin
      {round_up_i, shifted_i} <= shift_round(difference_i, ref_shift);
      {round_up_q, shifted_q} <= shift_round(difference_q, ref_shift);
    end
  end

  function automatic logic [7:0] saturate(input logic [15:0] value, input logic up);
    if (!value[15] && (value[14:0] >= 15'd127)) begin
      saturate = 8'd127;
    end else if (value[15] && (value[14:7] != 8'hFF)) begin
      saturate = 8'd128;
    end else begin
      saturate = value[7:0] + {7'd0, up};
    end
  endfunction

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_i <= '0;
      ref_q <= '0;
    end else begin
      ref_i <= saturate(shifted_i, round_up_i);
      ref_q <= saturate(shifted_q, round_up_q);
    end
  end

  // PRODUCTS WITH THE CONJUGATE REFERENCE
  logic signed [17:0] product_ii;
  logic signed [17:0] product_qq;
  logic signed [17:0] product_qi;
  logic signed [17:0] product_iq;
  logic signed [18:0] pair_i;
  logic signed [18:0] pair_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_qi <= '0;
      product_iq <= '0;
    end else begin
      product_ii <= $signed(own_i[3]) * $signed(ref_i);
      product_qq <= $signed(own_q[3]) * $signed(ref_q);
      product_qi <= $signed(own_q[3]) * $signed(ref_i);
      product_iq <= $signed(own_i[3]) * $signed(ref_q);
    end
  end

  // A sample that is not taken enters the pair register as zero, which keeps
  // the select out of the accumulator's add.
  logic take_next;

  assign take_next = valid_pipe[2] & enable_pipe[4];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_i <= '0;
      pair_q <= '0;
    end else if (restart || !take_next) begin
      pair_i <= '0;
      pair_q <= '0;
    end else begin
      pair_i <= 19'(product_ii) + 19'(product_qq);
      pair_q <= 19'(product_qi) - 19'(product_iq);
    end
  end

  // ACCUMULATOR AND DUMP REGISTER
  // The 40-bit add is written as a Brent-Kung prefix adder, so that its depth
  // grows with the log of the width whatever adder synthesis would pick.
  function automatic logic [39:0] prefix_add(input logic [39:0] a, input logic [39:0] b);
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
    prefix_add = (a ^ b) ^ {generate_bits[38:0], 1'b0};
  endfunction

  logic [39:0] add_i;
  logic [39:0] add_q;
  logic [39:0] acc_i;
  logic [39:0] acc_q;

  assign add_i = {{21{pair_i[18]}}, pair_i};
  assign add_q = {{21{pair_q[18]}}, pair_q};

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (restart) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (dump) begin
      acc_i <= add_i;
      acc_q <= add_q;
    end else begin
      acc_i <= prefix_add(acc_i, add_i);
      acc_q <= prefix_add(acc_q, add_q);
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_i <= '0;
      dump_q <= '0;
    end else if (dump) begin
      dump_i <= acc_i;
      dump_q <= acc_q;
    end
  end

  // QUALIFICATION
  // Runs on the free clock, because a stopped lane must still lose its mark.
  logic broken;
  logic interval_broken;

  assign broken = ~lane_running | ~enable_pipe[5] | ~run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_broken <= 1'b1;
      qualified <= 1'b0;
    end else if (dump) begin
      interval_broken <= broken;
      qualified <= ~interval_broken;
    end else if (broken) begin
      interval_broken <= 1'b1;
    end
  end

endmodule
