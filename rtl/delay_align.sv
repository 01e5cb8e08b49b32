// Programmable delay of one antenna pair through a two-port SRAM.
module delay_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [15:0] ch_sample_a,
  input  logic [15:0] ch_sample_b,
  input  logic        ch_valid,

  input  logic [7:0]  sample_index,   // sample in the input register, free running
  input  logic [7:0]  delay_a,
  input  logic [7:0]  delay_b,
  input  logic        enable_a,
  input  logic        enable_b,
  input  logic        restart,        // forget every word written so far

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_port,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic        bist_compare,
  input  logic [31:0] bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail,

  output logic [15:0] sample_a,
  output logic [15:0] sample_b,
  output logic        sample_enable_a,
  output logic        sample_enable_b
);

  // INPUT REGISTER
  logic [15:0] input_a;
  logic [15:0] input_b;
  logic        input_valid;
  logic [15:0] masked_a;
  logic [15:0] masked_b;
  logic [15:0] pack_a;
  logic [15:0] pack_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_a <= '0;
      input_b <= '0;
      input_valid <= 1'b0;
    end else begin
      input_a <= ch_sample_a;
      input_b <= ch_sample_b;
      input_valid <= ch_valid;
    end
  end

  // Samples taken with ch_valid low are stored as zero.
  assign masked_a = input_valid ? input_a : '0;
  assign masked_b = input_valid ? input_b : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_a <= '0;
      pack_b <= '0;
    end else begin
      pack_a <= masked_a;
      pack_b <= masked_b;
    end
  end

  // WRITE PORT
  // Lane A words start on even samples and are written on even edges, lane B
  // words start on odd samples and are written on odd edges.
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
    end else begin
      write_addr <= {sample_index[0], sample_index[7:1] + {6'd0, sample_index[0]}};
    end
  end

  assign write_data = write_addr[7] ? {masked_b, pack_b} : {masked_a, pack_a};

  // READ ADDRESS
  // Computed one cycle ahead so that the macro pins are driven from flops.
  logic [6:0] read_age_next;
  logic [7:0] read_addr;
  logic [6:0] read_age;

  assign read_age_next = sample_index[0] ? delay_a[7:1] : delay_b[7:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
      read_age <= '0;
    end else begin
      read_addr <= {~sample_index[0], sample_index[7:1] - read_age_next};
      read_age <= read_age_next;
    end
  end

  // FILL COUNTER
  // A word is good once both of its samples were taken after the restart,
  // which makes the second write after the restart the first good one.
  logic [7:0] fill;
  logic [1:0] prime;
  logic       read_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      prime <= '0;
    end else if (restart) begin
      fill <= '0;
      prime <= 2'd1;
    end else if (prime == 2'd2) begin
      if (fill != 8'hFF) begin
        fill <= fill + 8'd1;
      end
    end else begin
      prime <= prime + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_good <= 1'b0;
    end else begin
      read_good <= fill >= {read_age, 1'b1};
    end
  end

  // SRAM
  logic [31:0] read_data;
  logic [31:0] unused_dout;

  sram_2p_256x32 memory (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .a_men(1'b1),
    .a_wen(1'b1),
    .a_ren(1'b0),
    .a_addr(write_addr),
    .a_din(write_data),
    .a_dout(unused_dout),
    .b_men(1'b1),
    .b_wen(1'b0),
    .b_ren(1'b1),
    .b_addr(read_addr),
    .b_din('0),
    .b_dout(read_data),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port(bist_port),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // CAPTURE AND HOLD
  // The capture register sits at the DOUT pins with no logic in front, because
  // the macro's clock-to-output takes most of the cycle.
  logic [31:0] capture;
  logic        capture_good;
  logic [31:0] hold_a;
  logic [31:0] hold_b;
  logic        hold_good_a;
  logic        hold_good_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
      capture_good <= 1'b0;
    end else begin
      capture <= read_data;
      capture_good <= read_good;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_a <= '0;
      hold_good_a <= 1'b0;
      hold_b <= '0;
      hold_good_b <= 1'b0;
    end else if (sample_index[0]) begin
      hold_b <= capture;
      hold_good_b <= capture_good;
    end else begin
      hold_a <= capture;
      hold_good_a <= capture_good;
    end
  end

  // DELAY PARITY AND ENABLE PIPELINES
  // Both follow the read side, so the output select and the enable switch
  // with the first output that uses the new delays.
  logic [2:0] odd_a;
  logic [2:0] odd_b;
  logic [2:0] enable_pipe_a;
  logic [2:0] enable_pipe_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_a <= '0;
      odd_b <= '0;
      enable_pipe_a <= '0;
      enable_pipe_b <= '0;
    end else begin
      odd_a <= {odd_a[1:0], delay_a[0]};
      odd_b <= {odd_b[1:0], delay_b[0]};
      enable_pipe_a <= {enable_pipe_a[1:0], enable_a};
      enable_pipe_b <= {enable_pipe_b[1:0], enable_b};
    end
  end

  // OUTPUT SELECT
  logic        phase_a;
  logic        phase_b;
  logic [15:0] select_a;
  logic [15:0] select_b;
  logic        select_good_a;
  logic        select_good_b;

  assign phase_a = sample_index[0];
  assign phase_b = ~sample_index[0];

  always_comb begin
    if (!phase_a && !odd_a[2]) begin
      select_a = capture[15:0];
      select_good_a = capture_good;
    end else if (phase_a && odd_a[2]) begin
      select_a = hold_a[15:0];
      select_good_a = hold_good_a;
    end else begin
      select_a = hold_a[31:16];
      select_good_a = hold_good_a;
    end
  end

  always_comb begin
    if (!phase_b && !odd_b[2]) begin
      select_b = capture[15:0];
      select_good_b = capture_good;
    end else if (phase_b && odd_b[2]) begin
      select_b = hold_b[15:0];
      select_good_b = hold_good_b;
    end else begin
      select_b = hold_b[31:16];
      select_good_b = hold_good_b;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_a <= '0;
      sample_b <= '0;
      sample_enable_a <= 1'b0;
      sample_enable_b <= 1'b0;
    end else begin
      sample_a <= select_good_a ? select_a : '0;
      sample_b <= select_good_b ? select_b : '0;
      sample_enable_a <= enable_pipe_a[2];
      sample_enable_b <= enable_pipe_b[2];
    end
  end

endmodule
