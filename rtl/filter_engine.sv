// Kalman filter engine: state, covariance memory, FMA datapath and NCO staging.
module filter_engine #(
  parameter int ANTENNAS = 12,
  parameter int LOAD_COPIES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  input  logic                   filter_en,
  input  logic                   filter_init_req,
  input  logic                   dump,
  input  logic [4:0]             dump_log2,

  input  logic [ANTENNAS*40-1:0] corr_dump_i,
  input  logic [ANTENNAS*40-1:0] corr_dump_q,
  input  logic [ANTENNAS-1:0]    corr_qualified,
  input  logic [39:0]            sum_dump_i,
  input  logic [39:0]            sum_dump_q,
  input  logic                   sum_qualified,

  input  logic [31:0]            q_doppler,
  input  logic [31:0]            q_rate,
  input  logic [31:0]            q_phase,
  input  logic [31:0]            r_phase,
  input  logic [31:0]            r_doppler,
  input  logic [31:0]            p0_doppler,
  input  logic [31:0]            p0_rate,
  input  logic [31:0]            p0_phase,

  output logic                   nco_stage_we,
  output logic [3:0]             nco_stage_lane,
  output logic [31:0]            nco_stage_phase,
  output logic [31:0]            nco_stage_rate,
  output logic                   nco_load,
  output logic [ANTENNAS-1:0]    nco_load_mask,
  output logic [LOAD_COPIES-1:0] nco_load_copy,

  output logic                   update_busy,
  output logic                   init_busy,
  output logic [31:0]            update_count,
  output logic [ANTENNAS:0]      meas_mask,

  input  logic [3:0]             state_sel,
  output logic [31:0]            state_data,

  input  logic                   cov_req,
  input  logic [6:0]             cov_addr,
  output logic                   cov_ack,
  output logic [31:0]            cov_data,

  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic                   bist_port,
  input  logic [7:0]             bist_addr,
  input  logic [31:0]            bist_din,
  input  logic                   bist_compare,
  input  logic [31:0]            bist_expect,
  input  logic                   bist_clear,
  output logic                   bist_fail
);

  localparam int STATES = ANTENNAS + 2;
  localparam int LOAD_DELAY = 8192;

  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] TWO = 32'h4000_0000;
  localparam logic [31:0] MINUS_ONE = 32'hBF80_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  localparam logic [3:0] OP_DOPPLER_NOISE    = 4'd1;
  localparam logic [3:0] OP_CROSS            = 4'd2;
  localparam logic [3:0] OP_ROW              = 4'd3;
  localparam logic [3:0] OP_PHASE_NOISE      = 4'd4;
  localparam logic [3:0] OP_RATE_NOISE       = 4'd5;
  localparam logic [3:0] OP_DOPPLER_VARIANCE = 4'd6;
  localparam logic [3:0] OP_DOPPLER_PREDICT  = 4'd7;
  localparam logic [3:0] OP_PREDICTED        = 4'd8;
  localparam logic [3:0] OP_VARIANCE         = 4'd9;
  localparam logic [3:0] OP_INNOVATION       = 4'd10;
  localparam logic [3:0] OP_ERROR            = 4'd11;
  localparam logic [3:0] OP_RECIPROCAL       = 4'd12;
  localparam logic [3:0] OP_GAIN             = 4'd13;
  localparam logic [3:0] OP_COVARIANCE       = 4'd14;
  localparam logic [3:0] OP_STATE            = 4'd15;

  // destinations of an FMA result
  localparam logic [3:0] TO_MEMORY    = 4'd1;
  localparam logic [3:0] TO_STATE     = 4'd2;
  localparam logic [3:0] TO_GAIN      = 4'd3;
  localparam logic [3:0] TO_TEMPORARY = 4'd4;
  localparam logic [3:0] TO_PREDICTED = 4'd5;
  localparam logic [3:0] TO_INNOVATION = 4'd6;
  localparam logic [3:0] TO_ERROR     = 4'd7;
  localparam logic [3:0] TO_RECIPROCAL = 4'd8;
  localparam logic [3:0] TO_SEED      = 4'd9;

  // 2/(1 + (i + 0.5)/64) - 1 with 8 fraction bits
  localparam logic [7:0] SEED_TABLE [64] = '{
    8'd252, 8'd244, 8'd237, 8'd229, 8'd222, 8'd215, 8'd209, 8'd202,
    8'd196, 8'd190, 8'd184, 8'd178, 8'd172, 8'd167, 8'd161, 8'd156,
    8'd151, 8'd146, 8'd141, 8'd136, 8'd132, 8'd127, 8'd123, 8'd118,
    8'd114, 8'd110, 8'd106, 8'd102, 8'd98, 8'd94, 8'd91, 8'd87,
    8'd84, 8'd80, 8'd77, 8'd73, 8'd70, 8'd67, 8'd64, 8'd61,
    8'd58, 8'd55, 8'd52, 8'd49, 8'd46, 8'd43, 8'd41, 8'd38,
    8'd35, 8'd33, 8'd30, 8'd28, 8'd25, 8'd23, 8'd21, 8'd18,
    8'd16, 8'd14, 8'd11, 8'd9, 8'd7, 8'd5, 8'd3, 8'd1
  };

  // STATE AND BUFFERS
  logic [31:0]         state [STATES];
  logic [31:0]         column_buffer [STATES];
  logic [31:0]         gain [STATES];
  logic [31:0]         lane_correction [ANTENNAS];
  logic [31:0]         doppler_correction;
  logic [31:0]         temporary;
  logic [31:0]         predicted;
  logic [31:0]         innovation;
  logic [31:0]         error;
  logic [31:0]         reciprocal;
  logic [31:0]         variance;
  logic [31:0]         measurement;
  logic [31:0]         read_data;

  // UPDATE START
  // A dump starts an update only while the filter is enabled, no init is
  // pending or running and the previous load is done. Any other dump marks
  // the next interval as broken, which drops its correction term and its
  // Doppler measurement.
  logic        accept;
  logic        start_update;
  logic        start_init;
  logic [12:0] load_timer;
  logic        init_running;
  logic        init_last;
  logic        correct;
  logic        broken;
  logic [15:0] sum_phase;
  logic        sum_phase_valid;
  logic        sum_ok;
  logic        start_doppler;
  logic [4:0]  interval_log2;
  logic [31:0] alpha;
  logic [31:0] q_doppler_sample;
  logic [31:0] q_rate_sample;
  logic [31:0] q_phase_sample;
  logic [31:0] r_phase_sample;
  logic [31:0] r_doppler_sample;
  logic [31:0] p0_doppler_sample;
  logic [31:0] p0_rate_sample;
  logic [31:0] p0_phase_sample;

  assign accept = dump && filter_en && !init_busy && (load_timer == '0);
  assign start_doppler = sum_qualified && sum_phase_valid && !broken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_update <= 1'b0;
      start_init <= 1'b0;
      update_busy <= 1'b0;
      update_count <= '0;
      load_timer <= '0;
      nco_load <= 1'b0;
      init_busy <= 1'b0;
      init_running <= 1'b0;
      broken <= 1'b0;
      nco_load_mask <= '0;
      meas_mask <= '0;
      sum_ok <= 1'b0;
    end else begin
      start_update <= accept;
      start_init <= init_busy && !init_running && !update_busy && !start_init;
      nco_load <= (load_timer == 13'd1);

      if (accept) begin
        load_timer <= 13'(LOAD_DELAY - 1);
        update_busy <= 1'b1;
      end else if (load_timer != '0) begin
        load_timer <= load_timer - 13'd1;
      end

      if (start_update) begin
        nco_load_mask <= corr_qualified;
        meas_mask <= {start_doppler, corr_qualified};
        sum_ok <= sum_qualified;
        broken <= 1'b0;
      end
      if (dump && !accept) begin
        broken <= 1'b1;
      end

      if (correct) begin
        update_busy <= 1'b0;
        update_count <= update_count + 32'd1;
      end

      if (filter_init_req) begin
        init_busy <= 1'b1;
      end else if (init_last) begin
        init_busy <= 1'b0;
      end
      if (start_init) begin
        init_running <= 1'b1;
      end else if (init_last) begin
        init_running <= 1'b0;
      end
    end
  end

  // NCO LOAD COPIES
  // With more than one copy, each lane group takes the load strobe from a
  // register of its own, set on the same edge as nco_load, so that the strobe
  // reaches every lane's phase adder within the cycle.
  if (LOAD_COPIES > 1) begin : load_copies
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        nco_load_copy <= '0;
      end else begin
        nco_load_copy <= {LOAD_COPIES{load_timer == 13'd1}};
      end
    end
  end else begin : load_single
    assign nco_load_copy = '0;
  end

  // Noise terms and the initial variances are sampled when their run starts.
  always_ff @(posedge clk) begin
    if (start_update) begin
      interval_log2 <= dump_log2;
      alpha <= broken ? 32'd0 : {1'b0, 8'd140 - {3'd0, dump_log2}, 23'd0};
      q_doppler_sample <= q_doppler;
      q_rate_sample <= q_rate;
      q_phase_sample <= q_phase;
      r_phase_sample <= r_phase;
      r_doppler_sample <= r_doppler;
    end
    if (start_init) begin
      p0_doppler_sample <= p0_doppler;
      p0_rate_sample <= p0_rate;
      p0_phase_sample <= p0_phase;
    end
  end

  // SEQUENCER
  logic       read_en;
  logic [6:0] read_address;
  logic       load_en;
  logic [3:0] load_index;
  logic       init_write;
  logic [6:0] init_address;
  logic [1:0] init_kind;
  logic       fma_en;
  logic [3:0] fma_code;
  logic [3:0] fma_row;
  logic [3:0] fma_column;
  logic [6:0] fma_address;
  logic       cordic_start;
  logic       cordic_sum;
  logic [3:0] cordic_lane;
  logic       convert_en;
  logic       convert_rate;
  logic [3:0] convert_lane;
  logic       correct_next;
  logic       init_last_next;

  filter_sequencer #(
    .ANTENNAS(ANTENNAS)
  ) sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .start_update(start_update),
    .start_mask(corr_qualified),
    .start_doppler(start_doppler),
    .start_init(start_init),
    .read_en(read_en),
    .read_address(read_address),
    .load_en(load_en),
    .load_index(load_index),
    .init_write(init_write),
    .init_address(init_address),
    .init_kind(init_kind),
    .init_last(init_last_next),
    .fma_en(fma_en),
    .fma_code(fma_code),
    .fma_row(fma_row),
    .fma_column(fma_column),
    .fma_address(fma_address),
    .cordic_start(cordic_start),
    .cordic_sum(cordic_sum),
    .cordic_lane(cordic_lane),
    .convert_en(convert_en),
    .convert_rate(convert_rate),
    .convert_lane(convert_lane),
    .correct(correct_next)
  );

  // ISSUE REGISTER
  // Operand sources and the row and column indices are decoded one-hot here,
  // so every operand multiplexer is a flat AND-OR behind flops.
  localparam int A_READ = 0;
  localparam int A_ONE = 1;
  localparam int A_TWO = 2;
  localparam int A_ALPHA = 3;
  localparam int A_PREDICTED = 4;
  localparam int A_MINUS_VARIANCE = 5;
  localparam int A_RECIPROCAL = 6;
  localparam int A_GAIN = 7;
  localparam int A_MINUS_GAIN = 8;
  localparam int A_SOURCES = 9;

  localparam int B_ONE = 0;
  localparam int B_MINUS_ONE = 1;
  localparam int B_COLUMN = 2;
  localparam int B_RATE = 3;
  localparam int B_CORRECTION = 4;
  localparam int B_RECIPROCAL = 5;
  localparam int B_ERROR = 6;
  localparam int B_INNOVATION = 7;
  localparam int B_SOURCES = 8;

  localparam int C_READ = 0;
  localparam int C_Q_DOPPLER = 1;
  localparam int C_Q_RATE = 2;
  localparam int C_Q_PHASE = 3;
  localparam int C_R_PHASE = 4;
  localparam int C_R_DOPPLER = 5;
  localparam int C_TEMPORARY = 6;
  localparam int C_STATE = 7;
  localparam int C_MEASUREMENT = 8;
  localparam int C_ONE = 9;
  localparam int C_RECIPROCAL = 10;
  localparam int C_NEGATIVE_ZERO = 11;
  localparam int C_SOURCES = 12;

  logic [A_SOURCES-1:0] a_select;
  logic [B_SOURCES-1:0] b_select;
  logic [C_SOURCES-1:0] c_select;
  logic [A_SOURCES-1:0] next_a_select;
  logic [B_SOURCES-1:0] next_b_select;
  logic [C_SOURCES-1:0] next_c_select;
  logic [3:0]           destination;
  logic [3:0]           next_destination;
  logic [STATES-1:0]    row_select;
  logic [STATES-1:0]    column_select;
  logic                 issue_fma;
  logic [3:0]           issue_row;
  logic [6:0]           issue_address;
  logic                 issue_cordic;
  logic                 issue_cordic_sum;
  logic [ANTENNAS-1:0]  issue_cordic_lane;
  logic                 issue_convert;
  logic                 issue_convert_rate;
  logic [3:0]           issue_convert_lane;

  always_comb begin
    next_a_select = '0;
    next_b_select = '0;
    next_c_select = '0;
    next_destination = TO_MEMORY;
    case (fma_code)
      OP_DOPPLER_NOISE: begin
        next_a_select[A_READ] = 1'b1;
        next_b_select[B_ONE] = 1'b1;
        next_c_select[C_Q_DOPPLER] = 1'b1;
        next_destination = TO_TEMPORARY;
      end
      OP_CROSS: begin
        next_a_select[A_TWO] = 1'b1;
        next_b_select[B_COLUMN] = 1'b1;
        next_c_select[C_TEMPORARY] = 1'b1;
        next_destination = TO_TEMPORARY;
      end
      OP_ROW: begin
        next_a_select[A_ONE] = 1'b1;
        next_b_select[B_COLUMN] = 1'b1;
        next_c_select[C_READ] = 1'b1;
      end
      OP_PHASE_NOISE: begin
        next_a_select[A_READ] = 1'b1;
        next_b_select[B_ONE] = 1'b1;
        next_c_select[C_Q_PHASE] = 1'b1;
      end
      OP_RATE_NOISE: begin
        next_a_select[A_ONE] = 1'b1;
        next_b_select[B_COLUMN] = 1'b1;
        next_c_select[C_Q_RATE] = 1'b1;
      end
      OP_DOPPLER_VARIANCE: begin
        next_a_select[A_ONE] = 1'b1;
        next_b_select[B_COLUMN] = 1'b1;
        next_c_select[C_TEMPORARY] = 1'b1;
      end
      OP_DOPPLER_PREDICT: begin
        next_a_select[A_ONE] = 1'b1;
        next_b_select[B_RATE] = 1'b1;
        next_c_select[C_STATE] = 1'b1;
        next_destination = TO_STATE;
      end
      OP_PREDICTED: begin
        next_a_select[A_ALPHA] = 1'b1;
        next_b_select[B_CORRECTION] = 1'b1;
        next_c_select[C_STATE] = 1'b1;
        next_destination = TO_PREDICTED;
      end
      OP_VARIANCE: begin
        next_a_select[A_READ] = 1'b1;
        next_b_select[B_ONE] = 1'b1;
        next_c_select[C_R_DOPPLER] = (fma_row == '0);
        next_c_select[C_R_PHASE] = (fma_row != '0);
        next_destination = TO_SEED;
      end
      OP_INNOVATION: begin
        next_a_select[A_PREDICTED] = 1'b1;
        next_b_select[B_MINUS_ONE] = 1'b1;
        next_c_select[C_MEASUREMENT] = 1'b1;
        next_destination = TO_INNOVATION;
      end
      OP_ERROR: begin
        next_a_select[A_MINUS_VARIANCE] = 1'b1;
        next_b_select[B_RECIPROCAL] = 1'b1;
        next_c_select[C_ONE] = 1'b1;
        next_destination = TO_ERROR;
      end
      OP_RECIPROCAL: begin
        next_a_select[A_RECIPROCAL] = 1'b1;
        next_b_select[B_ERROR] = 1'b1;
        next_c_select[C_RECIPROCAL] = 1'b1;
        next_destination = TO_RECIPROCAL;
      end
      OP_GAIN: begin
        next_a_select[A_RECIPROCAL] = 1'b1;
        next_b_select[B_COLUMN] = 1'b1;
        next_c_select[C_NEGATIVE_ZERO] = 1'b1;
        next_destination = TO_GAIN;
      end
      OP_COVARIANCE: begin
        next_a_select[A_MINUS_GAIN] = 1'b1;
        next_b_select[B_COLUMN] = 1'b1;
        next_c_select[C_READ] = 1'b1;
      end
      OP_STATE: begin
        next_a_select[A_GAIN] = 1'b1;
        next_b_select[B_INNOVATION] = 1'b1;
        next_c_select[C_STATE] = 1'b1;
        next_destination = TO_STATE;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_fma <= 1'b0;
      issue_cordic <= 1'b0;
      issue_convert <= 1'b0;
      correct <= 1'b0;
      init_last <= 1'b0;
      a_select <= '0;
      b_select <= '0;
      c_select <= '0;
      destination <= '0;
      row_select <= '0;
      column_select <= '0;
      issue_row <= '0;
      issue_address <= '0;
      issue_cordic_sum <= 1'b0;
      issue_cordic_lane <= '0;
      issue_convert_rate <= 1'b0;
      issue_convert_lane <= '0;
    end else begin
      issue_fma <= fma_en;
      issue_cordic <= cordic_start;
      issue_convert <= convert_en;
      correct <= correct_next;
      init_last <= init_last_next;
      if (fma_en || convert_en) begin
        a_select <= next_a_select;
        b_select <= next_b_select;
        c_select <= next_c_select;
        destination <= next_destination;
        row_select <= STATES'(1) << fma_row;
        column_select <= STATES'(1) << fma_column;
        issue_row <= fma_row;
        issue_address <= fma_address;
      end
      if (cordic_start) begin
        issue_cordic_sum <= cordic_sum;
        issue_cordic_lane <= cordic_sum ? '0 : ANTENNAS'(1) << cordic_lane;
      end
      if (convert_en) begin
        issue_convert_rate <= convert_rate;
        issue_convert_lane <= convert_lane;
      end
    end
  end

  // OPERANDS
  logic [31:0] state_row;
  logic [31:0] gain_row;
  logic [31:0] column_word;
  logic [31:0] correction_word;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  always_comb begin
    state_row = '0;
    gain_row = '0;
    column_word = '0;
    correction_word = {32{column_select[0]}} & doppler_correction;
    for (int index = 0; index < STATES; index++) begin
      state_row = state_row | ({32{row_select[index]}} & state[index]);
      gain_row = gain_row | ({32{row_select[index]}} & gain[index]);
      column_word = column_word | ({32{column_select[index]}} & column_buffer[index]);
    end
    for (int lane = 0; lane < ANTENNAS; lane++) begin
      correction_word = correction_word | ({32{column_select[lane + 2]}} & lane_correction[lane]);
    end
  end

  always_comb begin
    operand_a = ({32{a_select[A_READ]}} & read_data)
              | ({32{a_select[A_ONE]}} & ONE)
              | ({32{a_select[A_TWO]}} & TWO)
              | ({32{a_select[A_ALPHA]}} & alpha)
              | ({32{a_select[A_PREDICTED]}} & predicted)
              | ({32{a_select[A_MINUS_VARIANCE]}} & {~variance[31], variance[30:0]})
              | ({32{a_select[A_RECIPROCAL]}} & reciprocal)
              | ({32{a_select[A_GAIN]}} & gain_row)
              | ({32{a_select[A_MINUS_GAIN]}} & {~gain_row[31], gain_row[30:0]});
    operand_b = ({32{b_select[B_ONE]}} & ONE)
              | ({32{b_select[B_MINUS_ONE]}} & MINUS_ONE)
              | ({32{b_select[B_COLUMN]}} & column_word)
              | ({32{b_select[B_RATE]}} & state[1])
              | ({32{b_select[B_CORRECTION]}} & correction_word)
              | ({32{b_select[B_RECIPROCAL]}} & reciprocal)
              | ({32{b_select[B_ERROR]}} & error)
              | ({32{b_select[B_INNOVATION]}} & innovation);
    operand_c = ({32{c_select[C_READ]}} & read_data)
              | ({32{c_select[C_Q_DOPPLER]}} & q_doppler_sample)
              | ({32{c_select[C_Q_RATE]}} & q_rate_sample)
              | ({32{c_select[C_Q_PHASE]}} & q_phase_sample)
              | ({32{c_select[C_R_PHASE]}} & r_phase_sample)
              | ({32{c_select[C_R_DOPPLER]}} & r_doppler_sample)
              | ({32{c_select[C_TEMPORARY]}} & temporary)
              | ({32{c_select[C_STATE]}} & state_row)
              | ({32{c_select[C_MEASUREMENT]}} & measurement)
              | ({32{c_select[C_ONE]}} & ONE)
              | ({32{c_select[C_RECIPROCAL]}} & reciprocal)
              | ({32{c_select[C_NEGATIVE_ZERO]}} & NEGATIVE_ZERO);
  end

  // FMA
  logic        fma_valid;
  logic [31:0] fma_result;

  fma_fp32 fma (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(issue_fma),
    .a(operand_a),
    .b(operand_b),
    .c(operand_c),
    .out_valid(fma_valid),
    .result(fma_result)
  );

  // DESTINATION PIPELINE
  // The destination travels beside the FMA and arrives with its result.
  localparam int RESULT_STAGES = 6;

  logic [3:0] result_destination [RESULT_STAGES];
  logic [3:0] result_row [RESULT_STAGES];
  logic [6:0] result_address [RESULT_STAGES];
  logic       result_ready;
  logic [3:0] result_to;
  logic [3:0] result_index;
  logic [6:0] result_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < RESULT_STAGES; stage++) begin
        result_destination[stage] <= '0;
        result_row[stage] <= '0;
        result_address[stage] <= '0;
      end
    end else begin
      result_destination[0] <= destination;
      result_row[0] <= issue_row;
      result_address[0] <= issue_address;
      for (int stage = 1; stage < RESULT_STAGES; stage++) begin
        result_destination[stage] <= result_destination[stage-1];
        result_row[stage] <= result_row[stage-1];
        result_address[stage] <= result_address[stage-1];
      end
    end
  end

  assign result_ready = fma_valid;
  assign result_to = result_destination[RESULT_STAGES-1];
  assign result_index = result_row[RESULT_STAGES-1];
  assign result_word = result_address[RESULT_STAGES-1];

  // RECIPROCAL SEED
  // Only a positive normal variance with a normal reciprocal gets a seed.
  // Anything else stores zero for both, the Newton steps then give a zero
  // reciprocal and the measurement changes nothing.
  logic        seed_valid;
  logic [31:0] seed;

  assign seed_valid = !fma_result[31] && (fma_result[30:23] != 8'd0) && (fma_result[30:23] <= 8'd252);
  assign seed = {1'b0, 8'd253 - fma_result[30:23], SEED_TABLE[fma_result[22:17]], 15'd0};

  always_ff @(posedge clk) begin
    if (result_ready) begin
      case (result_to)
        TO_GAIN: begin
          for (int index = 0; index < STATES; index++) begin
            if (result_index == 4'(index)) begin
              gain[index] <= fma_result;
            end
          end
        end
        TO_TEMPORARY: temporary <= fma_result;
        TO_PREDICTED: predicted <= fma_result;
        TO_INNOVATION: innovation <= fma_result;
        TO_ERROR: error <= fma_result;
        TO_RECIPROCAL: reciprocal <= fma_result;
        TO_SEED: begin
          reciprocal <= seed_valid ? seed : 32'd0;
          variance <= seed_valid ? fma_result : 32'd0;
        end
        default: ;
      endcase
    end
  end

  // STATE AND CORRECTIONS
  // At the end of each update the staged correction is booked: the residual
  // of every loaded lane moves into its correction and the lane residual
  // clears, the same for the Doppler residual when any lane loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < STATES; index++) begin
        state[index] <= '0;
      end
      for (int lane = 0; lane < ANTENNAS; lane++) begin
        lane_correction[lane] <= '0;
      end
      doppler_correction <= '0;
    end else if (start_init) begin
      for (int index = 0; index < STATES; index++) begin
        state[index] <= '0;
      end
      for (int lane = 0; lane < ANTENNAS; lane++) begin
        lane_correction[lane] <= '0;
      end
      doppler_correction <= '0;
    end else if (correct) begin
      for (int lane = 0; lane < ANTENNAS; lane++) begin
        if (nco_load_mask[lane]) begin
          lane_correction[lane] <= state[lane + 2];
          state[lane + 2] <= '0;
        end else begin
          lane_correction[lane] <= '0;
        end
      end
      if (nco_load_mask != '0) begin
        doppler_correction <= state[0];
        state[0] <= '0;
      end else begin
        doppler_correction <= '0;
      end
    end else if (result_ready && (result_to == TO_STATE)) begin
      for (int index = 0; index < STATES; index++) begin
        if (result_index == 4'(index)) begin
          state[index] <= fma_result;
        end
      end
    end
  end

  always_comb begin
    state_data = '0;
    for (int index = 0; index < STATES; index++) begin
      if (state_sel == 4'(index)) begin
        state_data = state[index];
      end
    end
  end

  // SRAM PORT
  // Every pin of the macro comes from this register. The schedule never puts
  // a result write, a sequencer access and a readback in the same cycle, and
  // a readback is granted only while no update or init is pending or running.
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_addr;
  logic [31:0] sram_din;
  logic [31:0] sram_dout;
  logic        port_load;
  logic [3:0]  port_load_index;
  logic        port_cov;
  logic        cov_pending;
  logic [6:0]  cov_address;
  logic        cov_grant;
  logic        result_write;
  logic [31:0] init_value;

  assign result_write = result_ready && (result_to == TO_MEMORY);
  assign cov_grant = cov_pending && !update_busy && !init_busy;

  always_comb begin
    case (init_kind)
      2'd1: init_value = p0_doppler_sample;
      2'd2: init_value = p0_rate_sample;
      2'd3: init_value = p0_phase_sample;
      default: init_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      port_load <= 1'b0;
      port_cov <= 1'b0;
      cov_pending <= 1'b0;
      sram_addr <= '0;
      sram_din <= '0;
      port_load_index <= '0;
      cov_address <= '0;
    end else begin
      sram_men <= result_write || read_en || init_write || cov_grant;
      sram_wen <= result_write || init_write;
      sram_ren <= read_en || cov_grant;
      port_load <= load_en;
      port_cov <= cov_grant;

      if (result_write) begin
        sram_addr <= {1'b0, result_word};
        sram_din <= fma_result;
      end else if (init_write) begin
        sram_addr <= {1'b0, init_address};
        sram_din <= init_value;
      end else if (read_en) begin
        sram_addr <= {1'b0, read_address};
        port_load_index <= load_index;
      end else if (cov_grant) begin
        sram_addr <= {1'b0, cov_address};
      end

      if (cov_req) begin
        cov_pending <= 1'b1;
        cov_address <= cov_addr;
      end else if (cov_grant) begin
        cov_pending <= 1'b0;
      end
    end
  end

  sram_1p_256x32 covariance (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(sram_men),
    .wen(sram_wen),
    .ren(sram_ren),
    .addr(sram_addr),
    .din(sram_din),
    .dout(sram_dout),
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

  // READ DATA
  // DOUT arrives late in the cycle after the read, so it goes straight into
  // read_data and is used one cycle later.
  logic       capture;
  logic       capture_load;
  logic [3:0] capture_index;
  logic       capture_cov;
  logic       column_load;
  logic [3:0] column_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      capture_load <= 1'b0;
      capture_index <= '0;
      capture_cov <= 1'b0;
      column_load <= 1'b0;
      column_index <= '0;
      cov_ack <= 1'b0;
    end else begin
      capture <= sram_ren && sram_men;
      capture_load <= port_load;
      capture_index <= port_load_index;
      capture_cov <= port_cov;
      column_load <= capture_load;
      column_index <= capture_index;
      cov_ack <= capture_cov;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      read_data <= sram_dout;
    end
    for (int index = 0; index < STATES; index++) begin
      if (column_load && (column_index == 4'(index))) begin
        column_buffer[index] <= read_data;
      end
    end
  end

  assign cov_data = read_data;

  // CORDIC
  logic [39:0] cordic_i;
  logic [39:0] cordic_q;
  logic        cordic_done;
  logic [15:0] cordic_phase_out;
  logic        job_sum;

  always_comb begin
    cordic_i = {40{issue_cordic_sum}} & sum_dump_i;
    cordic_q = {40{issue_cordic_sum}} & sum_dump_q;
    for (int lane = 0; lane < ANTENNAS; lane++) begin
      cordic_i = cordic_i | ({40{issue_cordic_lane[lane]}} & corr_dump_i[lane*40 +: 40]);
      cordic_q = cordic_q | ({40{issue_cordic_lane[lane]}} & corr_dump_q[lane*40 +: 40]);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_cordic) begin
      job_sum <= issue_cordic_sum;
    end
  end

  cordic_phase detector (
    .clk(clk),
    .rst_n(rst_n),
    .start(issue_cordic),
    .in_i(cordic_i),
    .in_q(cordic_q),
    .done(cordic_done),
    .phase(cordic_phase_out)
  );

  // MEASUREMENT TO FP32
  // The sum job measures the phase change since the previous sum phase,
  // wrapped to half a turn by the 16-bit subtraction.
  logic [15:0] phase_value;
  logic        measurement_ready;
  logic        measurement_sign;
  logic [15:0] measurement_magnitude;
  logic [3:0]  magnitude_top;
  logic [14:0] magnitude_fraction;

  assign phase_value = job_sum ? (cordic_phase_out - sum_phase) : cordic_phase_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measurement_ready <= 1'b0;
      sum_phase <= '0;
      sum_phase_valid <= 1'b0;
    end else begin
      measurement_ready <= cordic_done;
      if (start_init) begin
        sum_phase_valid <= 1'b0;
      end else if (cordic_done && job_sum) begin
        sum_phase <= cordic_phase_out;
        sum_phase_valid <= sum_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cordic_done) begin
      measurement_sign <= phase_value[15];
      measurement_magnitude <= phase_value[15] ? (16'd0 - phase_value) : phase_value;
    end
  end

  always_comb begin
    magnitude_top = '0;
    for (int position = 0; position < 16; position++) begin
      if (measurement_magnitude[position]) begin
        magnitude_top = 4'(position);
      end
    end
  end

  assign magnitude_fraction = 15'(measurement_magnitude << (4'd15 - magnitude_top));

  always_ff @(posedge clk) begin
    if (measurement_ready) begin
      if (measurement_magnitude == '0) begin
        measurement <= '0;
      end else begin
        measurement <= {measurement_sign, 8'd111 + {4'd0, magnitude_top}, magnitude_fraction, 8'd0};
      end
    end
  end

  // FLOAT TO FIXED
  // -x * 2^scale rounded half to even and saturated to int32, NaN to zero.
  logic        convert_valid;
  logic        convert_is_rate;
  logic [3:0]  convert_to_lane;
  logic [31:0] convert_value;
  logic [5:0]  convert_scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      convert_valid <= 1'b0;
    end else begin
      convert_valid <= issue_convert;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_convert) begin
      convert_is_rate <= issue_convert_rate;
      convert_to_lane <= issue_convert_lane;
      convert_value <= {~state_row[31], state_row[30:0]};
      convert_scale <= issue_convert_rate ? (6'd32 - {1'b0, interval_log2}) : 6'd32;
    end
  end

  // range
  logic              decode_valid;
  logic              decode_rate;
  logic [3:0]        decode_lane;
  logic              decode_sign;
  logic [23:0]       decode_significand;
  logic              decode_left;
  logic [2:0]        decode_left_shift;
  logic [4:0]        decode_right_shift;
  logic              decode_zero;
  logic              decode_saturate;
  logic signed [9:0] power;
  logic [7:0]        value_exponent;

  assign value_exponent = convert_value[30:23];
  assign power = $signed({2'b00, value_exponent}) - 10'sd150 + $signed({4'd0, convert_scale});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= convert_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (convert_valid) begin
      decode_rate <= convert_is_rate;
      decode_lane <= convert_to_lane;
      decode_sign <= convert_value[31];
      decode_significand <= {1'b1, convert_value[22:0]};
      decode_left <= (power >= 0);
      decode_left_shift <= power[2:0];
      decode_right_shift <= (power < -10'sd31) ? 5'd31 : 5'(-power);
      decode_zero <= (value_exponent == 8'd0) || ((value_exponent == 8'hFF) && (convert_value[22:0] != '0));
      decode_saturate <= (value_exponent == 8'hFF) || (power >= 10'sd8);
    end
  end

  // shift
  logic        shift_valid;
  logic        shift_rate;
  logic [3:0]  shift_lane;
  logic        shift_sign;
  logic [30:0] shift_magnitude;
  logic        shift_round_up;
  logic        shift_zero;
  logic        shift_saturate;
  logic [54:0] right_extended;
  logic [54:0] right_shifted;
  logic [30:0] right_quotient;
  logic        right_round;
  logic        right_sticky;

  // The significand sits above 31 guard bits, so one shift gives the
  // quotient, the round bit and the sticky bits together.
  assign right_extended = {decode_significand, 31'd0};
  assign right_shifted = right_extended >> decode_right_shift;
  assign right_quotient = {7'd0, right_shifted[54:31]};
  assign right_round = right_shifted[30];
  assign right_sticky = right_shifted[29:0] != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      shift_rate <= decode_rate;
      shift_lane <= decode_lane;
      shift_sign <= decode_sign;
      shift_zero <= decode_zero;
      shift_saturate <= decode_saturate;
      if (decode_left) begin
        shift_magnitude <= {7'd0, decode_significand} << decode_left_shift;
        shift_round_up <= 1'b0;
      end else begin
        shift_magnitude <= right_quotient;
        shift_round_up <= right_round && (right_sticky || right_quotient[0]);
      end
    end
  end

  // round and saturate
  // A negative result is formed as ~q + (1 - round), which equals -(q + round)
  // and keeps one carry chain in the stage.
  logic [31:0] fixed_operand;
  logic        fixed_carry;
  logic [31:0] fixed_sum;
  logic [31:0] fixed_value;

  assign fixed_operand = shift_sign ? ~{1'b0, shift_magnitude} : {1'b0, shift_magnitude};
  assign fixed_carry = shift_sign ? !shift_round_up : shift_round_up;
  assign fixed_sum = fixed_operand + {31'd0, fixed_carry};

  always_comb begin
    if (shift_zero) begin
      fixed_value = '0;
    end else if (shift_saturate) begin
      fixed_value = shift_sign ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      fixed_value = fixed_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_stage_we <= 1'b0;
      nco_stage_lane <= '0;
      nco_stage_phase <= '0;
      nco_stage_rate <= '0;
    end else begin
      nco_stage_we <= shift_valid && !shift_rate;
      if (shift_valid && shift_rate) begin
        nco_stage_rate <= fixed_value;
      end
      if (shift_valid && !shift_rate) begin
        nco_stage_lane <= shift_lane;
        nco_stage_phase <= fixed_value;
      end
    end
  end

endmodule
