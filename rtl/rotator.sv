// Complex rotation of one lane's sample by its NCO phasor.
module rotator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] sample,          // I [15:8], Q [7:0]
  input  logic        sample_enable,
  input  logic [9:0]  sin,
  input  logic [9:0]  cos,

  output logic [9:0]  transport_i,
  output logic [9:0]  transport_q,
  output logic        transport_enable
);

  // PRODUCTS
  logic signed [7:0]  in_i;
  logic signed [7:0]  in_q;
  logic signed [17:0] i_cos;
  logic signed [17:0] q_sin;
  logic signed [17:0] i_sin;
  logic signed [17:0] q_cos;
  logic               product_enable;

  assign in_i = sample[15:8];
  assign in_q = sample[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_cos <= '0;
      q_sin <= '0;
      i_sin <= '0;
      q_cos <= '0;
      product_enable <= 1'b0;
    end else begin
      i_cos <= in_i * $signed(cos);
      q_sin <= in_q * $signed(sin);
      i_sin <= in_i * $signed(sin);
      q_cos <= in_q * $signed(cos);
      product_enable <= sample_enable;
    end
  end

  // SUMS AND ROUNDING
  // The magnitude of either sum stays below 92,700, so after the shift by
  // eight the result fits ten bits without saturation.
  logic signed [18:0] real_sum;
  logic signed [18:0] imag_sum;
  logic        [9:0]  real_rounded;
  logic        [9:0]  imag_rounded;
  logic        [9:0]  rotated_i;
  logic        [9:0]  rotated_q;
  logic               rotated_enable;

  assign real_sum = 19'(i_cos) - 19'(q_sin);
  assign imag_sum = 19'(i_sin) + 19'(q_cos);

  function automatic logic [9:0] round_even(input logic signed [18:0] value);
    logic up;
    up = value[7] & ((|value[6:0]) | value[8]);
    round_even = value[17:8] + {9'd0, up};
  endfunction

  assign real_rounded = round_even(real_sum);
  assign imag_rounded = round_even(imag_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
      rotated_enable <= 1'b0;
    end else begin
      rotated_i <= real_rounded;
      rotated_q <= imag_rounded;
      rotated_enable <= product_enable;
    end
  end

  // TRANSPORT REGISTER
  // A disabled sample enters as zero, so a lane frozen by its clock gate adds nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_i <= '0;
      transport_q <= '0;
      transport_enable <= 1'b0;
    end else begin
      transport_i <= rotated_enable ? rotated_i : '0;
      transport_q <= rotated_enable ? rotated_q : '0;
      transport_enable <= rotated_enable;
    end
  end

endmodule
