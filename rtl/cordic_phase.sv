// Vectoring CORDIC giving the phase of a 40-bit complex dump in turns.
module cordic_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [39:0] in_i,
  input  logic [39:0] in_q,
  output logic        done,
  output logic [15:0] phase
);

  localparam int ITERATIONS = 16;
  localparam int WORK_BITS = 26;
  localparam int ANGLE_BITS = 24;

  // atan(2^-i) in units of 2^-24 turn
  localparam logic [ANGLE_BITS-1:0] ANGLES [ITERATIONS] = '{
    24'd2097152, 24'd1238021, 24'd654136, 24'd332050,
    24'd166669,  24'd83416,   24'd41718,  24'd20860,
    24'd10430,   24'd5215,    24'd2608,   24'd1304,
    24'd652,     24'd326,     24'd163,    24'd81
  };

  // STEP FLAGS
  // One cycle each to count the sign bits, normalize and fold into the right
  // half plane, two cycles per iteration (terms, then sums) and one to round,
  // so the phase is valid 37 cycles after start.
  logic       counting;
  logic       normalizing;
  logic       folding;
  logic       terms;
  logic       sums;
  logic       rounding;
  logic [3:0] index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      normalizing <= 1'b0;
      folding <= 1'b0;
      terms <= 1'b0;
      sums <= 1'b0;
      rounding <= 1'b0;
      index <= '0;
    end else begin
      counting <= start;
      normalizing <= counting;
      folding <= normalizing;
      terms <= folding || (sums && (index != 4'(ITERATIONS - 1)));
      sums <= terms;
      rounding <= sums && (index == 4'(ITERATIONS - 1));
      if (folding) begin
        index <= '0;
      end else if (sums) begin
        index <= index + 4'd1;
      end
    end
  end

  // INPUT REGISTER
  logic [39:0] sample_i;
  logic [39:0] sample_q;

  always_ff @(posedge clk) begin
    if (start) begin
      sample_i <= in_i;
      sample_q <= in_q;
    end
  end

  // SIGN BIT COUNT
  // The smaller of the two redundant sign counts is the leading zero count of
  // the OR of both sign-difference words.
  logic [38:0] difference;
  logic [5:0]  leading;
  logic [5:0]  shift;
  logic        input_zero;

  assign difference = (sample_i[38:0] ^ {39{sample_i[39]}}) | (sample_q[38:0] ^ {39{sample_q[39]}});

  always_comb begin
    leading = 6'd39;
    for (int position = 0; position < 39; position++) begin
      if (difference[position]) begin
        leading = 6'(38 - position);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (counting) begin
      shift <= leading;
      input_zero <= (sample_i == '0) && (sample_q == '0);
    end
  end

  // NORMALIZE
  logic [23:0] kept_i;
  logic [23:0] kept_q;

  always_ff @(posedge clk) begin
    if (normalizing) begin
      kept_i <= 24'((sample_i << shift) >> 16);
      kept_q <= 24'((sample_q << shift) >> 16);
    end
  end

  // ITERATIONS
  // The terms step shifts x and y and inverts the terms that the sign of y
  // subtracts. The sums step adds them with the matching carry in, so each
  // step holds a single carry chain.
  logic signed [WORK_BITS-1:0] x;
  logic signed [WORK_BITS-1:0] y;
  logic [ANGLE_BITS-1:0]       z;
  logic signed [WORK_BITS-1:0] start_x;
  logic signed [WORK_BITS-1:0] start_y;
  logic signed [WORK_BITS-1:0] x_shifted;
  logic signed [WORK_BITS-1:0] y_shifted;
  logic signed [WORK_BITS-1:0] x_term;
  logic signed [WORK_BITS-1:0] y_term;
  logic [ANGLE_BITS-1:0]       z_term;
  logic                        x_carry;
  logic                        y_carry;

  assign start_x = WORK_BITS'($signed(kept_i));
  assign start_y = WORK_BITS'($signed(kept_q));
  assign x_shifted = x >>> index;
  assign y_shifted = y >>> index;

  always_ff @(posedge clk) begin
    if (terms) begin
      if (y >= 0) begin
        x_term <= y_shifted;
        y_term <= ~x_shifted;
        z_term <= ANGLES[index];
        x_carry <= 1'b0;
        y_carry <= 1'b1;
      end else begin
        x_term <= ~y_shifted;
        y_term <= x_shifted;
        z_term <= -ANGLES[index];
        x_carry <= 1'b1;
        y_carry <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (folding) begin
      if (start_x < 0) begin
        x <= -start_x;
        y <= -start_y;
        z <= 24'h80_0000;
      end else begin
        x <= start_x;
        y <= start_y;
        z <= '0;
      end
    end else if (sums) begin
      x <= x + x_term + WORK_BITS'(x_carry);
      y <= y + y_term + WORK_BITS'(y_carry);
      z <= z + z_term;
    end
  end

  // ROUND HALF UP
  logic [15:0] rounded;

  assign rounded = 16'((z + 24'd128) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      phase <= '0;
    end else begin
      done <= rounding;
      if (rounding) begin
        phase <= input_zero ? 16'd0 : rounded;
      end
    end
  end

endmodule
