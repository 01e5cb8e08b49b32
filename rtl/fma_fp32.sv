// Five-stage FP32 fused multiply-add with round to nearest even and flush to zero.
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

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // INPUT REGISTER

  logic        s0_valid;
  logic [31:0] s0_a;
  logic [31:0] s0_b;
  logic [31:0] s0_c;

  // Operands load only with in_valid to keep the datapath quiet between bursts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_a <= '0;
      s0_b <= '0;
      s0_c <= '0;
    end else begin
      s0_valid <= in_valid;
      if (in_valid) begin
        s0_a <= a;
        s0_b <= b;
        s0_c <= c;
      end
    end
  end

  // STAGE 1: UNPACK, EXPONENTS, FIRST HALF OF THE PRODUCT TREE

  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [7:0]  c_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic        a_infinite;
  logic        b_infinite;
  logic        c_infinite;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] c_significand;

  // operand classes
  assign a_exponent = s0_a[30:23];
  assign b_exponent = s0_b[30:23];
  assign c_exponent = s0_c[30:23];
  assign a_zero = (a_exponent == 8'h00);
  assign b_zero = (b_exponent == 8'h00);
  assign c_zero = (c_exponent == 8'h00);
  assign a_nan = (a_exponent == 8'hFF) && (s0_a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) && (s0_b[22:0] != 23'd0);
  assign c_nan = (c_exponent == 8'hFF) && (s0_c[22:0] != 23'd0);
  assign a_infinite = (a_exponent == 8'hFF) && (s0_a[22:0] == 23'd0);
  assign b_infinite = (b_exponent == 8'hFF) && (s0_b[22:0] == 23'd0);
  assign c_infinite = (c_exponent == 8'hFF) && (s0_c[22:0] == 23'd0);

  // subnormals become zero
  assign a_significand = a_zero ? 24'd0 : {1'b1, s0_a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, s0_b[22:0]};
  assign c_significand = c_zero ? 24'd0 : {1'b1, s0_c[22:0]};

  logic product_sign;
  logic addend_sign;
  logic product_zero;
  logic product_infinite;
  logic invalid;
  logic infinite;
  logic infinite_sign;

  // special results
  assign product_sign = s0_a[31] ^ s0_b[31];
  assign addend_sign = s0_c[31];
  assign product_zero = a_zero || b_zero;
  assign product_infinite = a_infinite || b_infinite;
  assign invalid = a_nan || b_nan || c_nan || (product_infinite && product_zero) || (product_infinite && c_infinite && (product_sign != addend_sign));
  assign infinite = product_infinite || c_infinite;
  assign infinite_sign = product_infinite ? product_sign : addend_sign;

  logic signed [9:0] product_exponent;  // biased exponent of product bit 46
  logic signed [9:0] align_amount;
  logic              addend_on_top;
  logic signed [9:0] reference_exponent;  // biased exponent of window bit 73
  logic        [6:0] addend_shift;

  // The addend starts at window bits 73:50 and the product sits at bits 47:0.
  assign product_exponent = signed'({2'b00, a_exponent}) + signed'({2'b00, b_exponent}) - 10'sd127;
  assign align_amount = product_exponent - signed'({2'b00, c_exponent}) + 10'sd27;

  // An addend at or above bit 73 keeps its own place and the product only adds below its last bit.
  assign addend_on_top = product_zero || (!c_zero && (align_amount <= 10'sd0));
  assign reference_exponent = addend_on_top ? signed'({2'b00, c_exponent}) : product_exponent + 10'sd27;

  // shift saturates at 127, far past the window
  always_comb begin
    if (addend_on_top || align_amount[9]) begin
      addend_shift = 7'd0;
    end else if (align_amount[8:7] != 2'b00) begin
      addend_shift = 7'd127;
    end else begin
      addend_shift = align_amount[6:0];
    end
  end

  logic [47:0] partial [24];
  logic [47:0] tree_16 [16];
  logic [47:0] tree_11 [11];
  logic [47:0] tree_8 [8];
  logic [47:0] tree_6 [6];
  logic [47:0] tree_4 [4];

  // partial products
  always_comb begin
    for (int row = 0; row < 24; row++) begin
      partial[row] = {24'd0, a_significand & {24{b_significand[row]}}} << row;
    end
  end

  // Rows are 48 bits wide and carries out of bit 47 are dropped, which is exact because the product is below 2^48.
  // carry-save levels 24, 16, 11, 8, 6 to 4
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      tree_16[2 * group] = partial[3 * group] ^ partial[3 * group + 1] ^ partial[3 * group + 2];
      tree_16[2 * group + 1] = ((partial[3 * group] & partial[3 * group + 1]) | (partial[3 * group] & partial[3 * group + 2]) | (partial[3 * group + 1] & partial[3 * group + 2])) << 1;
    end
  end

  always_comb begin
    for (int group = 0; group < 5; group++) begin
      tree_11[2 * group] = tree_16[3 * group] ^ tree_16[3 * group + 1] ^ tree_16[3 * group + 2];
      tree_11[2 * group + 1] = ((tree_16[3 * group] & tree_16[3 * group + 1]) | (tree_16[3 * group] & tree_16[3 * group + 2]) | (tree_16[3 * group + 1] & tree_16[3 * group + 2])) << 1;
    end
    tree_11[10] = tree_16[15];
  end

  always_comb begin
    for (int group = 0; group < 3; group++) begin
      tree_8[2 * group] = tree_11[3 * group] ^ tree_11[3 * group + 1] ^ tree_11[3 * group + 2];
      tree_8[2 * group + 1] = ((tree_11[3 * group] & tree_11[3 * group + 1]) | (tree_11[3 * group] & tree_11[3 * group + 2]) | (tree_11[3 * group + 1] & tree_11[3 * group + 2])) << 1;
    end
    tree_8[6] = tree_11[9];
    tree_8[7] = tree_11[10];
  end

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      tree_6[2 * group] = tree_8[3 * group] ^ tree_8[3 * group + 1] ^ tree_8[3 * group + 2];
      tree_6[2 * group + 1] = ((tree_8[3 * group] & tree_8[3 * group + 1]) | (tree_8[3 * group] & tree_8[3 * group + 2]) | (tree_8[3 * group + 1] & tree_8[3 * group + 2])) << 1;
    end
    tree_6[4] = tree_8[6];
    tree_6[5] = tree_8[7];
  end

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      tree_4[2 * group] = tree_6[3 * group] ^ tree_6[3 * group + 1] ^ tree_6[3 * group + 2];
      tree_4[2 * group + 1] = ((tree_6[3 * group] & tree_6[3 * group + 1]) | (tree_6[3 * group] & tree_6[3 * group + 2]) | (tree_6[3 * group + 1] & tree_6[3 * group + 2])) << 1;
    end
  end

  logic              s1_valid;
  logic [47:0]       s1_tree [4];
  logic [23:0]       s1_c_significand;
  logic [6:0]        s1_addend_shift;
  logic signed [9:0] s1_reference_exponent;
  logic              s1_product_sign;
  logic              s1_addend_sign;
  logic              s1_invalid;
  logic              s1_infinite;
  logic              s1_infinite_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_tree[0] <= '0;
      s1_tree[1] <= '0;
      s1_tree[2] <= '0;
      s1_tree[3] <= '0;
      s1_c_significand <= '0;
      s1_addend_shift <= '0;
      s1_reference_exponent <= '0;
      s1_product_sign <= 1'b0;
      s1_addend_sign <= 1'b0;
      s1_invalid <= 1'b0;
      s1_infinite <= 1'b0;
      s1_infinite_sign <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_tree[0] <= tree_4[0];
      s1_tree[1] <= tree_4[1];
      s1_tree[2] <= tree_4[2];
      s1_tree[3] <= tree_4[3];
      s1_c_significand <= c_significand;
      s1_addend_shift <= addend_shift;
      s1_reference_exponent <= reference_exponent;
      s1_product_sign <= product_sign;
      s1_addend_sign <= addend_sign;
      s1_invalid <= invalid;
      s1_infinite <= infinite;
      s1_infinite_sign <= infinite_sign;
    end
  end

  // STAGE 2: PRODUCT TREE TO TWO ROWS, PRODUCT ADD, ADDEND ALIGNMENT

  logic [47:0] tree_3 [3];
  logic [47:0] tree_2 [2];
  logic [47:0] product;

  // carry-save levels 4, 3 to 2
  always_comb begin
    tree_3[0] = s1_tree[0] ^ s1_tree[1] ^ s1_tree[2];
    tree_3[1] = ((s1_tree[0] & s1_tree[1]) | (s1_tree[0] & s1_tree[2]) | (s1_tree[1] & s1_tree[2])) << 1;
    tree_3[2] = s1_tree[3];
    tree_2[0] = tree_3[0] ^ tree_3[1] ^ tree_3[2];
    tree_2[1] = ((tree_3[0] & tree_3[1]) | (tree_3[0] & tree_3[2]) | (tree_3[1] & tree_3[2])) << 1;
  end

  assign product = tree_2[0] + tree_2[1];

  logic [73:0] addend_window;
  logic [23:0] addend_lost;
  logic        addend_sticky;
  logic        effective_subtract;
  logic [75:0] addend_wide;
  logic [75:0] addend_operand;

  // alignment
  assign addend_window = {s1_c_significand, 50'd0} >> s1_addend_shift;

  // Addend bit i falls below window bit 0 once the shift passes 50 + i.
  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      addend_lost[bit_index] = s1_c_significand[bit_index] && (s1_addend_shift > 7'(50 + bit_index));
    end
  end

  assign addend_sticky = |addend_lost;

  // Bits leave the window only when the addend's leading bit lies at least 24 places below the product's, so one sticky bit below bit 0 rounds alike.
  assign effective_subtract = s1_product_sign ^ s1_addend_sign;
  assign addend_wide = {1'b0, addend_window, addend_sticky};
  assign addend_operand = effective_subtract ? ~addend_wide : addend_wide;

  logic              s2_valid;
  logic [47:0]       s2_product;
  logic [75:0]       s2_addend_operand;
  logic              s2_effective_subtract;
  logic signed [9:0] s2_reference_exponent;
  logic              s2_product_sign;
  logic              s2_addend_sign;
  logic              s2_invalid;
  logic              s2_infinite;
  logic              s2_infinite_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_product <= '0;
      s2_addend_operand <= '0;
      s2_effective_subtract <= 1'b0;
      s2_reference_exponent <= '0;
      s2_product_sign <= 1'b0;
      s2_addend_sign <= 1'b0;
      s2_invalid <= 1'b0;
      s2_infinite <= 1'b0;
      s2_infinite_sign <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_product <= product;
      s2_addend_operand <= addend_operand;
      s2_effective_subtract <= effective_subtract;
      s2_reference_exponent <= s1_reference_exponent;
      s2_product_sign <= s1_product_sign;
      s2_addend_sign <= s1_addend_sign;
      s2_invalid <= s1_invalid;
      s2_infinite <= s1_infinite;
      s2_infinite_sign <= s1_infinite_sign;
    end
  end

  // STAGE 3: ADD, MAGNITUDE

  logic [75:0] product_wide;
  logic [75:0] forward_sum;
  logic [74:0] backward_difference;
  logic        sum_negative;
  logic [74:0] magnitude;
  logic        sum_sign;
  logic        zero_sign;

  assign product_wide = {27'd0, s2_product, 1'b0};

  // With the addend inverted, P + ~C + 1 is P - C and ~(P + ~C) is C - P.
  assign forward_sum = product_wide + s2_addend_operand + {75'd0, s2_effective_subtract};
  assign backward_difference = ~(product_wide[74:0] + s2_addend_operand[74:0]);
  assign sum_negative = forward_sum[75];
  assign magnitude = sum_negative ? backward_difference : forward_sum[74:0];

  // An exact zero is -0 only when both addends are negative.
  assign sum_sign = sum_negative ? s2_addend_sign : s2_product_sign;
  assign zero_sign = s2_product_sign && s2_addend_sign;

  logic              s3_valid;
  logic [74:0]       s3_magnitude;
  logic              s3_sum_sign;
  logic              s3_zero_sign;
  logic signed [9:0] s3_reference_exponent;
  logic              s3_invalid;
  logic              s3_infinite;
  logic              s3_infinite_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_magnitude <= '0;
      s3_sum_sign <= 1'b0;
      s3_zero_sign <= 1'b0;
      s3_reference_exponent <= '0;
      s3_invalid <= 1'b0;
      s3_infinite <= 1'b0;
      s3_infinite_sign <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_magnitude <= magnitude;
      s3_sum_sign <= sum_sign;
      s3_zero_sign <= zero_sign;
      s3_reference_exponent <= s2_reference_exponent;
      s3_invalid <= s2_invalid;
      s3_infinite <= s2_infinite;
      s3_infinite_sign <= s2_infinite_sign;
    end
  end

  // STAGE 4: LEADING ZEROS, NORMALIZE

  logic       tree_found [8][128];
  logic [6:0] tree_count [8][128];
  logic [6:0] leading_zeros;

  // leading zeros by a binary tree over the magnitude padded to 128 bits
  always_comb begin
    for (int level = 0; level < 8; level++) begin
      for (int node = 0; node < 128; node++) begin
        tree_found[level][node] = 1'b0;
        tree_count[level][node] = 7'd0;
      end
    end
    for (int leaf = 0; leaf < 75; leaf++) begin
      tree_found[0][leaf] = s3_magnitude[74 - leaf];
    end
    for (int level = 1; level < 8; level++) begin
      for (int node = 0; node < (128 >> level); node++) begin
        tree_found[level][node] = tree_found[level - 1][2 * node] || tree_found[level - 1][2 * node + 1];
        tree_count[level][node] = tree_found[level - 1][2 * node] ? tree_count[level - 1][2 * node] : (tree_count[level - 1][2 * node + 1] | (7'd1 << (level - 1)));
      end
    end
  end

  assign leading_zeros = tree_count[7][0];

  logic [74:0]       normalized;
  logic signed [9:0] exponent;

  // The high count bits settle first, so the shifter takes them first.
  always_comb begin
    normalized = s3_magnitude;
    for (int step = 6; step >= 0; step--) begin
      if (leading_zeros[step]) begin
        normalized = normalized << (1 << step);
      end
    end
  end

  assign exponent = s3_reference_exponent - signed'({3'b000, leading_zeros});

  logic              s4_valid;
  logic [74:0]       s4_normalized;
  logic signed [9:0] s4_exponent;
  logic              s4_sum_sign;
  logic              s4_zero_sign;
  logic              s4_invalid;
  logic              s4_infinite;
  logic              s4_infinite_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_normalized <= '0;
      s4_exponent <= '0;
      s4_sum_sign <= 1'b0;
      s4_zero_sign <= 1'b0;
      s4_invalid <= 1'b0;
      s4_infinite <= 1'b0;
      s4_infinite_sign <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_normalized <= normalized;
      s4_exponent <= exponent;
      s4_sum_sign <= s3_sum_sign;
      s4_zero_sign <= s3_zero_sign;
      s4_invalid <= s3_invalid;
      s4_infinite <= s3_infinite;
      s4_infinite_sign <= s3_infinite_sign;
    end
  end

  // STAGE 5: ROUND, RANGE, PACK

  logic              magnitude_zero;
  logic              round_bit;
  logic              sticky;
  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] final_exponent;
  logic              overflow;
  logic              underflow;
  logic [31:0]       packed_result;

  // Only a zero magnitude leaves the leading bit clear after normalizing.
  assign magnitude_zero = !s4_normalized[74];
  assign round_bit = s4_normalized[50];
  assign sticky = |s4_normalized[49:0];
  assign round_up = round_bit && (sticky || s4_normalized[51]);

  // A carry out of the fraction moves the significand to the next binade and leaves the fraction zero.
  assign rounded = {1'b0, s4_normalized[73:51]} + {23'd0, round_up};
  assign final_exponent = s4_exponent + signed'({9'd0, rounded[23]});
  assign overflow = (final_exponent >= 10'sd255);
  assign underflow = (final_exponent <= 10'sd0);

  always_comb begin
    if (s4_invalid) begin
      packed_result = CANONICAL_NAN;
    end else if (s4_infinite) begin
      packed_result = {s4_infinite_sign, 8'hFF, 23'd0};
    end else if (magnitude_zero) begin
      packed_result = {s4_zero_sign, 31'd0};
    end else if (overflow) begin
      packed_result = {s4_sum_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      packed_result = {s4_sum_sign, 31'd0};
    end else begin
      packed_result = {s4_sum_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      result <= '0;
    end else begin
      out_valid <= s4_valid;
      result <= packed_result;
    end
  end

endmodule
