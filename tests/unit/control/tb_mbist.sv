// Unit testbench of the memory test on the kit's SRAM models.
module tb_mbist;

  localparam int ANTENNAS = 12;
  localparam int PAIRS = ANTENNAS / 2;
  localparam int CLK_HALF = 3225;

  logic clk = 1'b0;
  always #CLK_HALF clk = ~clk;

  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic mbist_test_mode = 1'b0;
  logic bist_start = 1'b0;
  logic bist_start_sync;
  logic run = 1'b0;
  logic filter_en = 1'b0;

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
  logic [PAIRS:0] sram_fail;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic        bist_restart;

  // FUNCTIONAL TRAFFIC
  // Every port stays enabled, as a running datapath would leave it.
  logic [7:0]  traffic_address = '0;
  always @(posedge clk) traffic_address <= traffic_address + 8'd1;

  int errors = 0;

  // A reset aborts a test at once, so the pin rule is checked only between resets.
  logic reset_seen = 1'b0;
  always @(posedge clk) reset_seen <= rst_n;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // DEVICE UNDER TEST
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bist_start),
    .q(bist_start_sync)
  );

  mbist #(
    .ANTENNAS(ANTENNAS)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(mbist_test_mode),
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

  // Pin rule: MEN and BIST_MEN low at the edges on each side of a BIST_EN change.
  int bist_writes [PAIRS + 1];
  int bist_reads_a [PAIRS + 1];
  int bist_reads_b [PAIRS + 1];
  int functional_accesses [PAIRS + 1];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    logic [31:0] a_dout;
    logic [31:0] b_dout;

    sram_2p_256x32 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .a_men(1'b1),
      .a_wen(1'b1),
      .a_ren(1'b0),
      .a_addr(traffic_address),
      .a_din({24'h5A5A5A, traffic_address}),
      .a_dout(a_dout),
      .b_men(1'b1),
      .b_wen(1'b0),
      .b_ren(1'b1),
      .b_addr(traffic_address - 8'd3),
      .b_din('0),
      .b_dout(b_dout),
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
      .bist_fail(sram_fail[pair])
    );

    logic previous_enable = 1'b0;
    logic previous_men = 1'b0;

    always @(posedge clk) begin
      logic enable;
      logic men;
      enable = u_sram.bist_en_macro;
      men = u_sram.a_men_pin || u_sram.b_men_pin || u_sram.a_bist_men || u_sram.b_bist_men;
      if (enable != previous_enable && rst_n && reset_seen) begin
        check(!men && !previous_men, $sformatf("pair %0d: access next to a BIST_EN change", pair));
      end
      if (enable) begin
        check(!u_sram.a_men_pin && !u_sram.b_men_pin, $sformatf("pair %0d: functional enable in test", pair));
        if (u_sram.a_bist_men && bist_wen) bist_writes[pair]++;
        if (u_sram.a_bist_men && bist_ren) bist_reads_a[pair]++;
        if (u_sram.b_bist_men && bist_ren) bist_reads_b[pair]++;
      end else if (u_sram.a_men_pin) begin
        functional_accesses[pair]++;
      end
      previous_enable <= enable;
      previous_men <= men;
    end
  end

  logic [31:0] cov_dout;

  sram_1p_256x32 u_cov (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(1'b1),
    .wen(traffic_address[0]),
    .ren(!traffic_address[0]),
    .addr(traffic_address),
    .din({traffic_address, 24'h3C3C3C}),
    .dout(cov_dout),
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

  logic cov_previous_enable = 1'b0;
  logic cov_previous_men = 1'b0;

  always @(posedge clk) begin
    logic enable;
    logic men;
    enable = u_cov.bist_en_macro;
    men = u_cov.men_pin || u_cov.bist_men_pin;
    if (enable != cov_previous_enable && rst_n && reset_seen) begin
      check(!men && !cov_previous_men, "covariance SRAM: access next to a BIST_EN change");
    end
    if (enable) begin
      check(!u_cov.men_pin, "covariance SRAM: functional enable in test");
      if (u_cov.bist_men_pin && bist_wen) bist_writes[PAIRS]++;
      if (u_cov.bist_men_pin && bist_ren) bist_reads_a[PAIRS]++;
    end else if (u_cov.men_pin) begin
      functional_accesses[PAIRS]++;
    end
    cov_previous_enable <= enable;
    cov_previous_men <= men;
  end

  // Scan: a wrapper in test mode with every request high drives no enable.
  logic [31:0] scan_a_dout;
  logic [31:0] scan_b_dout;
  logic        scan_fail;

  sram_2p_256x32 u_scan (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b1),
    .a_men(1'b1),
    .a_wen(1'b1),
    .a_ren(1'b1),
    .a_addr(traffic_address),
    .a_din('1),
    .a_dout(scan_a_dout),
    .b_men(1'b1),
    .b_wen(1'b1),
    .b_ren(1'b1),
    .b_addr(traffic_address),
    .b_din('1),
    .b_dout(scan_b_dout),
    .bist_en(1'b1),
    .bist_men(1'b1),
    .bist_wen(1'b1),
    .bist_ren(1'b1),
    .bist_port(traffic_address[0]),
    .bist_addr(traffic_address),
    .bist_din('1),
    .bist_compare(1'b0),
    .bist_expect('0),
    .bist_clear(1'b0),
    .bist_fail(scan_fail)
  );

  always @(negedge clk) begin
    if (rst_n) begin
      check(!u_scan.a_men_pin && !u_scan.b_men_pin && !u_scan.bist_en_macro && !u_scan.a_bist_men && !u_scan.b_bist_men,
            "test_mode leaves a macro enable high");
    end
  end

  // Restart pulses
  int restarts = 0;
  always @(posedge clk) begin
    if (bist_restart && reset_seen) begin
      restarts++;
      check(bist_done && !bist_busy, "bist_restart before the result");
    end
  end

  // TESTS
  task automatic pulse_start();
    @(posedge clk);
    #1;
    bist_start = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    bist_start = 1'b0;
  endtask

  task automatic expect_ignored(input string reason);
    pulse_start();
    repeat (20) @(posedge clk);
    check(!bist_busy && !bist_done, $sformatf("start accepted with %s", reason));
  endtask

  task automatic run_test(output int cycles);
    pulse_start();
    cycles = 0;
    while (!bist_busy && cycles < 20) begin
      @(posedge clk);
      cycles++;
    end
    check(bist_busy, "test did not start");
    cycles = 0;
    while (!bist_done && cycles < 10000) begin
      @(posedge clk);
      cycles++;
    end
    check(bist_done, "test did not finish");
  endtask

  task automatic clear_counts();
    for (int index = 0; index <= PAIRS; index++) begin
      bist_writes[index] = 0;
      bist_reads_a[index] = 0;
      bist_reads_b[index] = 0;
      functional_accesses[index] = 0;
    end
  endtask

  initial begin
    int cycles;
    int restarts_before;

    clear_counts();
    bist_start = 1'b1;
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check(!bist_busy, "start level held through reset started a test");
    #1;
    bist_start = 1'b0;
    repeat (5) @(posedge clk);

    $display("test: start conditions");
    run = 1'b1;
    expect_ignored("RUN set");
    run = 1'b0;
    filter_en = 1'b1;
    expect_ignored("FILTER_EN set");
    filter_en = 1'b0;
    mbist_test_mode = 1'b1;
    expect_ignored("test_mode set");
    mbist_test_mode = 1'b0;

    $display("test: clean run");
    clear_counts();
    restarts_before = restarts;
    run_test(cycles);
    repeat (2) @(posedge clk);
    $display("  %0d cycles from bist_busy to bist_done", cycles);
    check(!bist_fail && sram_fail == '0, "clean memories failed");
    check(restarts == restarts_before + 1, "one restart pulse");
    for (int index = 0; index <= PAIRS; index++) begin
      check(bist_writes[index] == 256 * 7, $sformatf("SRAM %0d: %0d test writes", index, bist_writes[index]));
      check(bist_reads_a[index] == 256 * 5, $sformatf("SRAM %0d: %0d port A reads", index, bist_reads_a[index]));
      check(bist_reads_b[index] == (index < PAIRS ? 256 * 2 : 0), $sformatf("SRAM %0d: %0d port B reads", index, bist_reads_b[index]));
      check(functional_accesses[index] > 0 && functional_accesses[index] < 20,
            $sformatf("SRAM %0d: %0d functional accesses next to the test", index, functional_accesses[index]));
    end
    repeat (10) @(posedge clk);
    for (int index = 0; index <= PAIRS; index++) begin
      functional_accesses[index] = 0;
    end
    repeat (10) @(posedge clk);
    for (int index = 0; index <= PAIRS; index++) begin
      check(functional_accesses[index] == 10, "functional access resumes after the test");
    end

    $display("test: start while busy is ignored");
    restarts_before = restarts;
    fork
      run_test(cycles);
      begin
        repeat (1000) @(posedge clk);
        pulse_start();
      end
    join
    repeat (50) @(posedge clk);
    check(restarts == restarts_before + 1, "second start during a test");

    $display("test: injected faults");
    fork
      run_test(cycles);
      begin
        @(posedge clk iff (u_mbist.state == u_mbist.MARCH && u_mbist.element == 3'd2 && u_mbist.address == 8'd10));
        gen_pair[3].u_sram.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[77][13] = 1'b0;
      end
    join
    check(bist_fail && sram_fail == 7'b000_1000, $sformatf("port A fault in pair 3: fail %0d, bits %b", bist_fail, sram_fail));

    fork
      run_test(cycles);
      begin
        @(posedge clk iff (u_mbist.state == u_mbist.MARCH && u_mbist.element == 3'd7 && u_mbist.address == 8'd200));
        gen_pair[5].u_sram.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[20][31] = 1'b0;
      end
    join
    check(bist_fail && sram_fail == 7'b010_0000, $sformatf("port B fault in pair 5: fail %0d, bits %b", bist_fail, sram_fail));

    fork
      run_test(cycles);
      begin
        @(posedge clk iff (u_mbist.state == u_mbist.MARCH && u_mbist.element == 3'd3 && u_mbist.address == 8'd100));
        u_cov.macro.i_SRAM_1P_behavioral_bm_bist.memory[5][0] = 1'b1;
      end
    join
    check(bist_fail && sram_fail == 7'b100_0000, $sformatf("fault in the covariance SRAM: fail %0d, bits %b", bist_fail, sram_fail));

    $display("test: clean run after faults");
    run_test(cycles);
    check(!bist_fail && sram_fail == '0, "sticky fail cleared by a new test");

    $display("test: reset during a test");
    fork
      run_test(cycles);
      begin
        repeat (2000) @(posedge clk);
        #1;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
    join_any
    disable fork;
    repeat (10) @(posedge clk);
    check(!bist_busy && !bist_done && !bist_fail && sram_fail == '0, "state after reset during a test");
    run_test(cycles);
    check(!bist_fail, "test after a reset during a test");

    if (errors == 0) begin
      $display("PASS tb_mbist");
    end else begin
      $display("FAIL tb_mbist: %0d errors", errors);
    end
    $finish;
  end

endmodule
