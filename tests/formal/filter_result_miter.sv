module filter_result_miter #(
  parameter int ANTENNAS = 12,
  parameter int LOAD_COPIES = 1,
  parameter bit VALID_RESULTS_EQUAL = 1'b1  // 0 for the self-test, results equal only while out_valid is low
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
  input  logic [3:0]             state_sel,
  input  logic                   cov_req,
  input  logic [6:0]             cov_addr,
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic                   bist_port,
  input  logic [7:0]             bist_addr,
  input  logic [31:0]            bist_din,
  input  logic                   bist_compare,
  input  logic [31:0]            bist_expect,
  input  logic                   bist_clear
);

  // COPIES
  // Both copies share every input. Their FMA, sequencer, CORDIC and SRAM are
  // the cut units of filter_cuts.sv.
  typedef struct packed {
    logic                    nco_stage_we;
    logic [3:0]              nco_stage_lane;
    logic [31:0]             nco_stage_phase;
    logic [31:0]             nco_stage_rate;
    logic                    nco_load;
    logic [ANTENNAS-1:0]     nco_load_mask;
    logic [LOAD_COPIES-1:0]  nco_load_copy;
    logic                    update_busy;
    logic                    init_busy;
    logic [31:0]             update_count;
    logic [ANTENNAS:0]       meas_mask;
    logic [31:0]             state_data;
    logic                    cov_ack;
    logic [31:0]             cov_data;
    logic                    bist_fail;
  } outputs_t;

  outputs_t out_a;
  outputs_t out_b;

  filter_engine #(
    .ANTENNAS(ANTENNAS),
    .LOAD_COPIES(LOAD_COPIES)
  ) copy_a (
    .*,
    .nco_stage_we(out_a.nco_stage_we),
    .nco_stage_lane(out_a.nco_stage_lane),
    .nco_stage_phase(out_a.nco_stage_phase),
    .nco_stage_rate(out_a.nco_stage_rate),
    .nco_load(out_a.nco_load),
    .nco_load_mask(out_a.nco_load_mask),
    .nco_load_copy(out_a.nco_load_copy),
    .update_busy(out_a.update_busy),
    .init_busy(out_a.init_busy),
    .update_count(out_a.update_count),
    .meas_mask(out_a.meas_mask),
    .state_data(out_a.state_data),
    .cov_ack(out_a.cov_ack),
    .cov_data(out_a.cov_data),
    .bist_fail(out_a.bist_fail)
  );

  filter_engine #(
    .ANTENNAS(ANTENNAS),
    .LOAD_COPIES(LOAD_COPIES)
  ) copy_b (
    .*,
    .nco_stage_we(out_b.nco_stage_we),
    .nco_stage_lane(out_b.nco_stage_lane),
    .nco_stage_phase(out_b.nco_stage_phase),
    .nco_stage_rate(out_b.nco_stage_rate),
    .nco_load(out_b.nco_load),
    .nco_load_mask(out_b.nco_load_mask),
    .nco_load_copy(out_b.nco_load_copy),
    .update_busy(out_b.update_busy),
    .init_busy(out_b.init_busy),
    .update_count(out_b.update_count),
    .meas_mask(out_b.meas_mask),
    .state_data(out_b.state_data),
    .cov_ack(out_b.cov_ack),
    .cov_data(out_b.cov_data),
    .bist_fail(out_b.bist_fail)
  );

  // FIRST CYCLE
  logic first_cycle;

  initial first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // REGISTERS
  // Every register of the engine starts at one arbitrary value in both copies
  // and is asserted equal in every cycle, which makes the property inductive.
  // A register missing here would start free in each copy, which can make the
  // proof fail but never pass.
  `define SAME(name) assume (copy_a.name == copy_b.name);
  `define EQUAL(name) assert (copy_a.name == copy_b.name);
  `define FOR_EACH_REGISTER(check) \
    `check(start_update) \
    `check(start_init) \
    `check(update_busy) \
    `check(update_count) \
    `check(load_timer) \
    `check(nco_load) \
    `check(init_busy) \
    `check(init_running) \
    `check(broken) \
    `check(nco_load_mask) \
    `check(meas_mask) \
    `check(sum_ok) \
    `check(nco_load_copy) \
    `check(interval_log2) \
    `check(alpha) \
    `check(q_doppler_sample) \
    `check(q_rate_sample) \
    `check(q_phase_sample) \
    `check(r_phase_sample) \
    `check(r_doppler_sample) \
    `check(p0_doppler_sample) \
    `check(p0_rate_sample) \
    `check(p0_phase_sample) \
    `check(issue_fma) \
    `check(issue_cordic) \
    `check(issue_convert) \
    `check(correct) \
    `check(init_last) \
    `check(a_select) \
    `check(b_select) \
    `check(c_select) \
    `check(destination) \
    `check(row_select) \
    `check(column_select) \
    `check(issue_row) \
    `check(issue_address) \
    `check(issue_cordic_sum) \
    `check(issue_cordic_lane) \
    `check(issue_convert_rate) \
    `check(issue_convert_lane) \
    `check(result_destination) \
    `check(result_row) \
    `check(result_address) \
    `check(gain) \
    `check(temporary) \
    `check(predicted) \
    `check(innovation) \
    `check(error) \
    `check(reciprocal) \
    `check(variance) \
    `check(state) \
    `check(lane_correction) \
    `check(doppler_correction) \
    `check(sram_men) \
    `check(sram_wen) \
    `check(sram_ren) \
    `check(port_load) \
    `check(port_cov) \
    `check(cov_pending) \
    `check(sram_addr) \
    `check(sram_din) \
    `check(port_load_index) \
    `check(cov_address) \
    `check(capture) \
    `check(capture_load) \
    `check(capture_index) \
    `check(capture_cov) \
    `check(column_load) \
    `check(column_index) \
    `check(cov_ack) \
    `check(read_data) \
    `check(column_buffer) \
    `check(job_sum) \
    `check(measurement_ready) \
    `check(sum_phase) \
    `check(sum_phase_valid) \
    `check(measurement_sign) \
    `check(measurement_magnitude) \
    `check(measurement) \
    `check(convert_valid) \
    `check(convert_is_rate) \
    `check(convert_to_lane) \
    `check(convert_value) \
    `check(convert_scale) \
    `check(decode_valid) \
    `check(decode_rate) \
    `check(decode_lane) \
    `check(decode_sign) \
    `check(decode_significand) \
    `check(decode_left) \
    `check(decode_left_shift) \
    `check(decode_right_shift) \
    `check(decode_zero) \
    `check(decode_saturate) \
    `check(shift_valid) \
    `check(shift_rate) \
    `check(shift_lane) \
    `check(shift_sign) \
    `check(shift_zero) \
    `check(shift_saturate) \
    `check(shift_magnitude) \
    `check(shift_round_up) \
    `check(nco_stage_we) \
    `check(nco_stage_lane) \
    `check(nco_stage_phase) \
    `check(nco_stage_rate)

  always @* begin
    if (first_cycle) begin
      `FOR_EACH_REGISTER(SAME)
    end
    `FOR_EACH_REGISTER(EQUAL)
  end

  // CUT FMA
  // out_valid is the same in both copies, and result only while out_valid is
  // high. Outside that window each copy sees its own free result, so a read of
  // result without out_valid shows up as a difference.
  always @* begin
    `SAME(fma.out_valid)
    if (VALID_RESULTS_EQUAL ? copy_a.fma.out_valid : !copy_a.fma.out_valid) begin
      `SAME(fma.result)
    end
  end

  // CUT UNITS WITH EQUAL OUTPUTS
  always @* begin
    `SAME(sequencer.read_en)
    `SAME(sequencer.read_address)
    `SAME(sequencer.load_en)
    `SAME(sequencer.load_index)
    `SAME(sequencer.init_write)
    `SAME(sequencer.init_address)
    `SAME(sequencer.init_kind)
    `SAME(sequencer.init_last)
    `SAME(sequencer.fma_en)
    `SAME(sequencer.fma_code)
    `SAME(sequencer.fma_row)
    `SAME(sequencer.fma_column)
    `SAME(sequencer.fma_address)
    `SAME(sequencer.cordic_start)
    `SAME(sequencer.cordic_sum)
    `SAME(sequencer.cordic_lane)
    `SAME(sequencer.convert_en)
    `SAME(sequencer.convert_rate)
    `SAME(sequencer.convert_lane)
    `SAME(sequencer.correct)
    `SAME(detector.done)
    `SAME(detector.phase)
    `SAME(covariance.dout)
    `SAME(covariance.bist_fail)
  end

  // PROPERTY
  // Engine outputs and the inputs of every cut unit are equal in every cycle.
  always @* begin
    assert (out_a == out_b);
    `EQUAL(fma.rst_n)
    `EQUAL(fma.in_valid)
    `EQUAL(fma.a)
    `EQUAL(fma.b)
    `EQUAL(fma.c)
    `EQUAL(sequencer.rst_n)
    `EQUAL(sequencer.start_update)
    `EQUAL(sequencer.start_mask)
    `EQUAL(sequencer.start_doppler)
    `EQUAL(sequencer.start_init)
    `EQUAL(detector.rst_n)
    `EQUAL(detector.start)
    `EQUAL(detector.in_i)
    `EQUAL(detector.in_q)
    `EQUAL(covariance.rst_n)
    `EQUAL(covariance.test_mode)
    `EQUAL(covariance.men)
    `EQUAL(covariance.wen)
    `EQUAL(covariance.ren)
    `EQUAL(covariance.addr)
    `EQUAL(covariance.din)
    `EQUAL(covariance.bist_en)
    `EQUAL(covariance.bist_men)
    `EQUAL(covariance.bist_wen)
    `EQUAL(covariance.bist_ren)
    `EQUAL(covariance.bist_port)
    `EQUAL(covariance.bist_addr)
    `EQUAL(covariance.bist_din)
    `EQUAL(covariance.bist_compare)
    `EQUAL(covariance.bist_expect)
    `EQUAL(covariance.bist_clear)
  end

  `undef SAME
  `undef EQUAL
  `undef FOR_EACH_REGISTER

endmodule
