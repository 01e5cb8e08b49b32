// Combining core of the antenna array receiver.
module combining_core #(
  parameter int ANTENNAS = 10,
  parameter int NCO_LOAD_COPIES = 1     // one load strobe register per lane group
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  input  logic [16*ANTENNAS-1:0] ch_sample,
  input  logic                   ch_valid,
  input  logic                   ch_epoch,
  output logic [31:0]            dm_sample,
  output logic                   dm_valid,

  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,

  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  localparam int PAIRS = ANTENNAS / 2;
  localparam int GROUPS = (ANTENNAS + 3) / 4;
  localparam int LANES_PER_LOAD = (ANTENNAS + NCO_LOAD_COPIES - 1) / NCO_LOAD_COPIES;
  localparam logic [8:0] RUN_LIMIT = 9'd256;
  localparam logic [2:0] LINGER_START = 3'd7;
  localparam logic [1:0] TEST_LINGER = 2'd3;

  // Stitched in the layout.
  assign scan_out = '0;

  // RESET AND START SYNCHRONIZERS
  logic rst_sync_n;
  logic bist_start_sync;

  reset_sync reset_release (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) start_sync (
    .clk(clk),
    .rst_n(rst_sync_n),
    .d(bist_start),
    .q(bist_start_sync)
  );

  // AHB SIDE AND BRIDGE
  logic        clk_ready;
  logic        xfer_req;
  logic [11:2] xfer_addr;
  logic        xfer_write;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        bus_req;
  logic        bus_write;
  logic [11:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;

  ahb_slave #(
    .ANTENNAS(ANTENNAS)
  ) slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .clk_ready(clk_ready),
    .xfer_req(xfer_req),
    .xfer_addr(xfer_addr),
    .xfer_write(xfer_write),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_rdata(xfer_rdata)
  );

  ahb_bridge bridge (
    .clk(clk),
    .rst_n(rst_sync_n),
    .xfer_req(xfer_req),
    .xfer_addr(xfer_addr),
    .xfer_write(xfer_write),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_rdata(xfer_rdata),
    .clk_ready(clk_ready),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata)
  );

  // REGISTER FILE
  logic                   epoch_q;
  logic                   run;
  logic                   filter_en;
  logic                   filter_init_req;
  logic [4:0]             dump_log2;
  logic [2:0]             ref_shift;
  logic [ANTENNAS-1:0]    enable_active;
  logic [ANTENNAS*8-1:0]  delay_active;
  logic [ANTENNAS*32-1:0] nco_rate_init;
  logic [ANTENNAS*32-1:0] nco_phase_init;
  logic                   cfg_apply;
  logic [31:0]            q_doppler;
  logic [31:0]            q_rate;
  logic [31:0]            q_phase;
  logic [31:0]            r_phase;
  logic [31:0]            r_doppler;
  logic [31:0]            p0_doppler;
  logic [31:0]            p0_rate;
  logic [31:0]            p0_phase;
  logic                   dump;
  logic [ANTENNAS*40-1:0] corr_dump_i;
  logic [ANTENNAS*40-1:0] corr_dump_q;
  logic [ANTENNAS-1:0]    corr_qualified;
  logic [39:0]            sum_dump_i;
  logic [39:0]            sum_dump_q;
  logic                   sum_qualified;
  logic [ANTENNAS*32-1:0] nco_rate_active;
  logic                   update_busy;
  logic                   init_busy;
  logic [31:0]            update_count;
  logic [ANTENNAS:0]      meas_mask;
  logic [3:0]             state_sel;
  logic [31:0]            state_data;
  logic                   cov_req;
  logic [6:0]             cov_addr;
  logic                   cov_ack;
  logic [31:0]            cov_data;
  logic                   nco_stage_we;
  logic [3:0]             nco_stage_lane;
  logic [31:0]            nco_stage_phase;
  logic [31:0]            nco_stage_rate;
  logic                   nco_load;
  logic [ANTENNAS-1:0]    nco_load_mask;
  logic [NCO_LOAD_COPIES-1:0] nco_load_copy;
  logic                   bist_busy;
  logic                   bist_restart;
  logic [PAIRS:0]         sram_fail;

  control_regs #(
    .ANTENNAS(ANTENNAS)
  ) registers (
    .clk(clk),
    .rst_n(rst_sync_n),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata),
    .epoch_q(epoch_q),
    .run(run),
    .filter_en(filter_en),
    .filter_init_req(filter_init_req),
    .dump_log2(dump_log2),
    .ref_shift(ref_shift),
    .enable_active(enable_active),
    .delay_active(delay_active),
    .nco_rate_init(nco_rate_init),
    .nco_phase_init(nco_phase_init),
    .cfg_apply(cfg_apply),
    .q_doppler(q_doppler),
    .q_rate(q_rate),
    .q_phase(q_phase),
    .r_phase(r_phase),
    .r_doppler(r_doppler),
    .p0_doppler(p0_doppler),
    .p0_rate(p0_rate),
    .p0_phase(p0_phase),
    .dump(dump),
    .timebase(),
    .corr_dump_i(corr_dump_i),
    .corr_dump_q(corr_dump_q),
    .sum_dump_i(sum_dump_i),
    .sum_dump_q(sum_dump_q),
    .nco_rate_active(nco_rate_active),
    .update_busy(update_busy),
    .init_busy(init_busy),
    .update_count(update_count),
    .meas_mask(meas_mask),
    .state_sel(state_sel),
    .state_data(state_data),
    .cov_req(cov_req),
    .cov_addr(cov_addr),
    .cov_ack(cov_ack),
    .cov_data(cov_data),
    .nco_load(nco_load),
    .nco_load_mask(nco_load_mask),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .sram_fail(sram_fail),
    .bist_restart(bist_restart)
  );

  // MEMORY TEST
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic        bist_port;
  logic [7:0]  bist_addr;
  logic [31:0] bist_din;
  logic        bist_compare;
  logic [31:0] bist_expect;
  logic        bist_clear;

  mbist #(
    .ANTENNAS(ANTENNAS)
  ) memory_test (
    .clk(clk),
    .rst_n(rst_sync_n),
    .test_mode(test_mode),
    .bist_start_sync(bist_start_sync),
    .run(run),
    .filter_en(filter_en),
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
    .sram_fail(sram_fail),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_restart(bist_restart)
  );

  // FILTER ENGINE
  filter_engine #(
    .ANTENNAS(ANTENNAS),
    .LOAD_COPIES(NCO_LOAD_COPIES)
  ) filter (
    .clk(clk),
    .rst_n(rst_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .filter_en(filter_en),
    .filter_init_req(filter_init_req),
    .dump(dump),
    .dump_log2(dump_log2),
    .corr_dump_i(corr_dump_i),
    .corr_dump_q(corr_dump_q),
    .corr_qualified(corr_qualified),
    .sum_dump_i(sum_dump_i),
    .sum_dump_q(sum_dump_q),
    .sum_qualified(sum_qualified),
    .q_doppler(q_doppler),
    .q_rate(q_rate),
    .q_phase(q_phase),
    .r_phase(r_phase),
    .r_doppler(r_doppler),
    .p0_doppler(p0_doppler),
    .p0_rate(p0_rate),
    .p0_phase(p0_phase),
    .nco_stage_we(nco_stage_we),
    .nco_stage_lane(nco_stage_lane),
    .nco_stage_phase(nco_stage_phase),
    .nco_stage_rate(nco_stage_rate),
    .nco_load(nco_load),
    .nco_load_mask(nco_load_mask),
    .nco_load_copy(nco_load_copy),
    .update_busy(update_busy),
    .init_busy(init_busy),
    .update_count(update_count),
    .meas_mask(meas_mask),
    .state_sel(state_sel),
    .state_data(state_data),
    .cov_req(cov_req),
    .cov_addr(cov_addr),
    .cov_ack(cov_ack),
    .cov_data(cov_data),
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
    .bist_fail(sram_fail[PAIRS])
  );

  // INPUT REGISTER OF VALID AND EPOCH
  // The pairs register their own copies of ch_valid with their samples.
  logic       valid_q;
  logic [7:0] sample_index;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      valid_q <= 1'b0;
      epoch_q <= 1'b0;
      sample_index <= 8'hFF;
    end else begin
      valid_q <= ch_valid;
      epoch_q <= ch_epoch;
      sample_index <= sample_index + 8'd1;
    end
  end

  // CLOCK GATE CONTROL
  // A lane's clock runs seven edges past its last enabled cycle, so the first
  // disabled sample reaches the transport register before the gate closes.
  // The pair clocks also run through the memory test and three cycles after it.
  logic [2:0]          linger [ANTENNAS];
  logic [ANTENNAS-1:0] lane_gate;
  logic [ANTENNAS-1:0] lane_gate_q;
  logic [ANTENNAS-1:0] lane_restart;
  logic [PAIRS-1:0]    pair_gate;
  logic [PAIRS-1:0]    pair_gate_q;
  logic [PAIRS-1:0]    fill_restart;
  logic [1:0]          test_linger;
  logic                test_active;

  always_comb begin
    for (int k = 0; k < ANTENNAS; k++) begin
      lane_gate[k] = enable_active[k] | (linger[k] != 3'd0);
    end
  end

  assign lane_restart = lane_gate & ~lane_gate_q;
  assign test_active = bist_busy | bist_restart | (test_linger != 2'd0);

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_gate[p] = lane_gate[2*p] | lane_gate[2*p+1] | test_active;
      fill_restart[p] = (pair_gate[p] & ~pair_gate_q[p]) | test_active;
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      for (int k = 0; k < ANTENNAS; k++) begin
        linger[k] <= '0;
      end
      lane_gate_q <= '0;
      pair_gate_q <= '0;
      test_linger <= '0;
    end else begin
      for (int k = 0; k < ANTENNAS; k++) begin
        if (enable_active[k]) begin
          linger[k] <= LINGER_START;
        end else if (linger[k] != 3'd0) begin
          linger[k] <= linger[k] - 3'd1;
        end
      end
      lane_gate_q <= lane_gate;
      pair_gate_q <= pair_gate;
      if (bist_busy || bist_restart) begin
        test_linger <= TEST_LINGER;
      end else if (test_linger != 2'd0) begin
        test_linger <= test_linger - 2'd1;
      end
    end
  end

  logic [ANTENNAS-1:0] lane_clk;
  logic [PAIRS-1:0]    pair_clk;

  for (genvar k = 0; k < ANTENNAS; k++) begin : lane_gates
    clock_gate gate (
      .clk_in(clk),
      .enable(lane_gate[k]),
      .test_enable(scan_en),
      .clk_out(lane_clk[k])
    );
  end

  for (genvar p = 0; p < PAIRS; p++) begin : pair_gates
    clock_gate gate (
      .clk_in(clk),
      .enable(pair_gate[p]),
      .test_enable(scan_en),
      .clk_out(pair_clk[p])
    );
  end

  // RUN COUNTER
  // Consecutive valid inputs, restarted with any pair's fill counter so that
  // it never counts a sample the memory returns as zero.
  logic [8:0] run_count;
  logic       run_clear;
  logic [8:0] run_delayed [2];

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      run_count <= '0;
      run_clear <= 1'b0;
      run_delayed[0] <= '0;
      run_delayed[1] <= '0;
    end else begin
      if (run_clear || !valid_q) begin
        run_count <= '0;
      end else if (run_count != RUN_LIMIT) begin
        run_count <= run_count + 9'd1;
      end
      run_clear <= |fill_restart;
      run_delayed[0] <= run_count;
      run_delayed[1] <= run_delayed[0];
    end
  end

  // LONGEST ENABLED DELAY
  // Two stages of four-way maxima, in step with the delayed run count.
  logic [7:0]        group_next [GROUPS];
  logic [GROUPS-1:0] group_enabled_next;
  logic [7:0]        group_longest [GROUPS];
  logic [GROUPS-1:0] group_enabled;
  logic [7:0]        longest_next;
  logic [7:0]        longest;
  logic              any_enabled;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = '0;
      group_enabled_next[g] = 1'b0;
      for (int k = 4 * g; k < 4 * g + 4 && k < ANTENNAS; k++) begin
        if (enable_active[k]) begin
          group_enabled_next[g] = 1'b1;
          if (delay_active[k*8 +: 8] > group_next[g]) begin
            group_next[g] = delay_active[k*8 +: 8];
          end
        end
      end
    end
  end

  always_comb begin
    longest_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_longest[g] > longest_next) begin
        longest_next = group_longest[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_longest[g] <= '0;
      end
      group_enabled <= '0;
      longest <= '0;
      any_enabled <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_longest[g] <= group_next[g];
      end
      group_enabled <= group_enabled_next;
      longest <= longest_next;
      any_enabled <= |group_enabled;
    end
  end

  // SPOILED OUTPUTS AND COMMIT MARKERS
  // A changed delay spoils the two outputs after the switch, because their
  // words were read under the old schedule. A pair restart spoils the same
  // two, whose samples the restarted pair returns as zero. From the memory
  // test on, reads are blocked or zero until the run count has refilled.
  logic [ANTENNAS*8-1:0] delay_q;
  logic [2:0]            spoiled;
  logic                  test_q;
  logic [1:0]            apply_delayed;
  logic                  kill;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      delay_q <= '0;
      spoiled <= '0;
      test_q <= 1'b0;
      apply_delayed <= '0;
    end else begin
      delay_q <= delay_active;
      spoiled <= {spoiled[1:0], (delay_active != delay_q) | (|(pair_gate & ~pair_gate_q))};
      test_q <= test_active;
      apply_delayed <= {apply_delayed[0], cfg_apply};
    end
  end

  assign kill = spoiled[1] | spoiled[2] | test_q;

  // VALID PIPELINE
  // The decision for the sample taken at edge m is registered at edge m + 4
  // and reaches dm_valid at edge m + 10, together with a zero-delay sample.
  logic       decision;
  logic [4:0] valid_pipe;
  logic [4:0] marker_pipe;
  logic [4:0] enabled_pipe;

  assign decision = any_enabled & (run_delayed[1] > {1'b0, longest}) & ~kill;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      valid_pipe <= '0;
      marker_pipe <= '0;
      enabled_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], decision};
      marker_pipe <= {marker_pipe[3:0], apply_delayed[1]};
      enabled_pipe <= {enabled_pipe[3:0], any_enabled};
    end
  end

  // DELAY ALIGNMENT
  logic [15:0]         aligned [ANTENNAS];
  logic [ANTENNAS-1:0] aligned_enable;

  for (genvar p = 0; p < PAIRS; p++) begin : pairs
    delay_align align (
      .clk(pair_clk[p]),
      .rst_n(rst_sync_n),
      .test_mode(test_mode),
      .ch_sample_a(ch_sample[32*p +: 16]),
      .ch_sample_b(ch_sample[32*p+16 +: 16]),
      .ch_valid(ch_valid),
      .sample_index(sample_index),
      .delay_a(delay_active[16*p +: 8]),
      .delay_b(delay_active[16*p+8 +: 8]),
      .enable_a(enable_active[2*p]),
      .enable_b(enable_active[2*p+1]),
      .restart(fill_restart[p]),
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
      .bist_fail(sram_fail[p]),
      .sample_a(aligned[2*p]),
      .sample_b(aligned[2*p+1]),
      .sample_enable_a(aligned_enable[2*p]),
      .sample_enable_b(aligned_enable[2*p+1])
    );
  end

  // LANES
  logic [ANTENNAS*10-1:0] transport_i;
  logic [ANTENNAS*10-1:0] transport_q;
  logic [ANTENNAS-1:0]    transport_enable;
  logic [15:0]            sum_i;
  logic [15:0]            sum_q;
  logic                   sum_valid;

  // NCO initial values
  // A commit loads the initial phase and rate only into the lanes that it
  // enables, so the corrections of lanes that keep running are not lost.
  logic [ANTENNAS-1:0] enable_before;
  logic [ANTENNAS-1:0] newly_enabled;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      enable_before <= '0;
    end else begin
      enable_before <= enable_active;
    end
  end

  assign newly_enabled = enable_active & ~enable_before;

  for (genvar k = 0; k < ANTENNAS; k++) begin : lanes
    localparam int LOAD_GROUP = k / LANES_PER_LOAD;

    logic [31:0] phase;
    logic [9:0]  sin;
    logic [9:0]  cos;

    nco oscillator (
      .clk(lane_clk[k]),
      .rst_n(rst_sync_n),
      .init_load(cfg_apply & newly_enabled[k]),
      .init_phase(nco_phase_init[k*32 +: 32]),
      .init_rate(nco_rate_init[k*32 +: 32]),
      .stage_write(nco_stage_we && (nco_stage_lane == 4'(k))),
      .stage_phase_in(nco_stage_phase),
      .stage_rate_in(nco_stage_rate),
      .load((NCO_LOAD_COPIES > 1 ? nco_load_copy[LOAD_GROUP] : nco_load) & nco_load_mask[k]),
      .clear(lane_restart[k] | (NCO_LOAD_COPIES > 1 ? nco_load_copy[LOAD_GROUP] : nco_load)),
      .phase(phase),
      .rate(nco_rate_active[k*32 +: 32])
    );

    sincos_rom wave (
      .clk(lane_clk[k]),
      .rst_n(rst_sync_n),
      .phase(phase[31:22]),
      .sin(sin),
      .cos(cos)
    );

    rotator rotate (
      .clk(lane_clk[k]),
      .rst_n(rst_sync_n),
      .sample(aligned[k]),
      .sample_enable(aligned_enable[k]),
      .sin(sin),
      .cos(cos),
      .transport_i(transport_i[k*10 +: 10]),
      .transport_q(transport_q[k*10 +: 10]),
      .transport_enable(transport_enable[k])
    );

    correlator correlate (
      .clk(clk),
      .lane_clk(lane_clk[k]),
      .rst_n(rst_sync_n),
      .lane_running(lane_gate[k]),
      .restart(lane_restart[k]),
      .run(run),
      .dump(dump),
      .ref_shift(ref_shift),
      .transport_i(transport_i[k*10 +: 10]),
      .transport_q(transport_q[k*10 +: 10]),
      .transport_enable(transport_enable[k]),
      .sum_i(sum_i),
      .sum_q(sum_q),
      .sum_valid(sum_valid),
      .dump_i(corr_dump_i[k*40 +: 40]),
      .dump_q(corr_dump_q[k*40 +: 40]),
      .qualified(corr_qualified[k])
    );
  end

  // COMBINER
  combiner #(
    .ANTENNAS(ANTENNAS)
  ) adder (
    .clk(clk),
    .rst_n(rst_sync_n),
    .lane_i(transport_i),
    .lane_q(transport_q),
    .valid(valid_pipe[4]),
    .marker(marker_pipe[4]),
    .enabled(enabled_pipe[4]),
    .run(run),
    .dump(dump),
    .dm_sample(dm_sample),
    .dm_valid(dm_valid),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .sum_valid(sum_valid),
    .sum_dump_i(sum_dump_i),
    .sum_dump_q(sum_dump_q),
    .sum_qualified(sum_qualified)
  );

endmodule
