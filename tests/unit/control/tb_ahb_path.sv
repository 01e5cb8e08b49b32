// Unit testbench of the AHB slave, the clock-crossing bridge and the register file.
module tb_ahb_path;

  localparam int ANTENNAS = 12;
  localparam int PAIRS = ANTENNAS / 2;
  localparam int CLK_HALF = 3225;
  localparam int HCLK_HALF = 10000;
  localparam int RESET_LENGTH = 8 * 2 * HCLK_HALF;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint clk_cycle = 0;

  always #CLK_HALF clk = ~clk;

  initial begin
    #3700;
    forever #HCLK_HALF hclk = ~hclk;
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // DEVICE UNDER TEST
  logic                   rst_n_pin = 1'b0;
  logic                   hresetn = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   rst_sync_n;

  logic                   hsel = 1'b0;
  logic [11:0]            haddr = '0;
  logic [1:0]             htrans = '0;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = 3'b010;
  logic [31:0]            hwdata = '0;
  logic                   hready_bus;
  logic [31:0]            hrdata;
  logic                   hreadyout;
  logic                   hresp;

  logic                   clk_ready;
  logic                   xfer_req;
  logic [11:2]            xfer_addr;
  logic                   xfer_write;
  logic [31:0]            xfer_wdata;
  logic                   xfer_ack;
  logic [31:0]            xfer_rdata;

  logic                   bus_req;
  logic                   bus_write;
  logic [11:2]            bus_addr;
  logic [31:0]            bus_wdata;
  logic                   bus_ack;
  logic [31:0]            bus_rdata;

  logic                   epoch_q = 1'b0;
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
  logic [31:0]            noise_out [8];
  logic                   dump;
  logic [31:0]            timebase;

  logic [ANTENNAS*40-1:0] corr_dump_i;
  logic [ANTENNAS*40-1:0] corr_dump_q;
  logic [39:0]            sum_dump_i = 40'hF1_2345_6789;
  logic [39:0]            sum_dump_q = 40'h0E_8765_4321;
  logic [ANTENNAS*32-1:0] nco_rate_active;
  logic                   update_busy = 1'b0;
  logic                   init_busy = 1'b0;
  logic [31:0]            update_count = 32'h0000_0033;
  logic [ANTENNAS:0]      meas_mask = 13'h1A5C;
  logic [3:0]             state_sel;
  logic [31:0]            state_data;
  logic                   cov_req;
  logic [6:0]             cov_addr;
  logic                   cov_ack = 1'b0;
  logic [31:0]            cov_data = '0;
  logic                   nco_load = 1'b0;
  logic [ANTENNAS-1:0]    nco_load_mask = '0;
  logic                   bist_busy = 1'b0;
  logic                   bist_done = 1'b0;
  logic                   bist_fail = 1'b0;
  logic [PAIRS:0]         sram_fail = '0;
  logic                   bist_restart = 1'b0;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n_pin),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  ahb_slave #(
    .ANTENNAS(ANTENNAS)
  ) u_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready_bus),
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

  ahb_bridge u_bridge (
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

  control_regs #(
    .ANTENNAS(ANTENNAS)
  ) u_regs (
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
    .q_doppler(noise_out[0]),
    .q_rate(noise_out[1]),
    .q_phase(noise_out[2]),
    .r_phase(noise_out[3]),
    .r_doppler(noise_out[4]),
    .p0_doppler(noise_out[5]),
    .p0_rate(noise_out[6]),
    .p0_phase(noise_out[7]),
    .dump(dump),
    .timebase(timebase),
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

  // DATAPATH AND FILTER STAND-INS
  logic [7:0] state_generation = 8'h00;

  initial begin
    for (int lane = 0; lane < ANTENNAS; lane++) begin
      corr_dump_i[lane*40 +: 40] = {8'(lane * 17 + 128), 32'h1000_0000 + 32'(lane)};
      corr_dump_q[lane*40 +: 40] = {8'(lane * 29 + 3), 32'h2000_0000 + 32'(lane)};
      nco_rate_active[lane*32 +: 32] = 32'hAC00_0000 + 32'(lane);
    end
  end

  assign state_data = {8'hA5, state_generation, 12'h000, state_sel};

  logic       cov_pending = 1'b0;
  logic [6:0] cov_latched = '0;
  int         cov_delay = 0;

  always @(posedge clk) begin
    cov_ack <= 1'b0;
    if (cov_req) begin
      cov_pending <= 1'b1;
      cov_latched <= cov_addr;
      cov_delay <= 3;
    end else if (cov_pending && !update_busy && !init_busy) begin
      if (cov_delay > 0) begin
        cov_delay <= cov_delay - 1;
      end else begin
        cov_ack <= 1'b1;
        cov_data <= {8'hC0, state_generation, 9'h000, cov_latched};
        cov_pending <= 1'b0;
      end
    end
  end

  // CHECKS
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Two-cycle ERROR shape on every response
  logic previous_ready = 1'b1;
  logic previous_resp = 1'b0;

  always @(negedge hclk) begin
    if (!hresetn) begin
      previous_ready <= 1'b1;
      previous_resp <= 1'b0;
    end else begin
      if (previous_resp && !previous_ready) begin
        check(hresp && hreadyout, "ERROR first cycle not followed by the second");
      end
      if (hresp && hreadyout) begin
        check(previous_resp && !previous_ready, "ERROR second cycle without the first");
      end
      previous_ready <= hreadyout;
      previous_resp <= hresp;
    end
  end

  // Transfers reaching the register file
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    longint      cycle;
  } bus_record_t;

  bus_record_t bus_log [$];

  always @(posedge clk) begin
    if (bus_req) begin
      bus_log.push_back('{bus_write, {bus_addr, 2'b00}, bus_wdata, clk_cycle});
    end
  end

  function automatic int bus_count(input bit write, input logic [11:0] address, input logic [31:0] data);
    int count = 0;
    foreach (bus_log[index]) begin
      if (bus_log[index].write == write && bus_log[index].address == address && (!write || bus_log[index].data == data)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Epoch switch: actives change on one edge, cfg_apply in the next cycle, after an epoch
  logic [ANTENNAS-1:0]   last_enable_active;
  logic [ANTENNAS*8-1:0] last_delay_active;
  logic                  last_epoch = 1'b0;
  logic                  last_cfg_apply = 1'b0;
  int                    apply_count = 0;

  always @(negedge clk) begin
    if (rst_sync_n && last_delay_active !== 'x) begin
      if (delay_active != last_delay_active || enable_active != last_enable_active) begin
        check(cfg_apply, "active registers changed without cfg_apply");
      end
      if (cfg_apply) begin
        check(last_epoch, "cfg_apply without an epoch in the cycle before");
        check(!last_cfg_apply, "cfg_apply longer than one cycle");
        apply_count++;
      end
    end
    last_delay_active <= delay_active;
    last_enable_active <= enable_active;
    last_epoch <= epoch_q;
    last_cfg_apply <= cfg_apply;
  end

  // AHB MASTER
  typedef enum int {
    OURS,
    IDLE_TRANSFER,
    BUSY_TRANSFER,
    OTHER_SLAVE
  } kind_t;

  typedef struct {
    kind_t       kind;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          sequential;
    int          other_waits;
    bit          done;
    bit          error;
    logic [31:0] rdata;
    int          waits;
    time         started;
  } transfer_t;

  transfer_t queue [$];
  bit        other_phase = 1'b0;
  int        other_left = 0;

  assign hready_bus = other_phase ? (other_left == 0) : hreadyout;

  function automatic transfer_t make(input bit write, input logic [11:0] address, input logic [31:0] wdata = '0,
                                     input logic [2:0] size = 3'b010);
    transfer_t transfer;
    transfer.kind = OURS;
    transfer.write = write;
    transfer.address = address;
    transfer.size = size;
    transfer.wdata = wdata;
    transfer.sequential = 1'b0;
    transfer.other_waits = 0;
    transfer.done = 1'b0;
    transfer.error = 1'b0;
    transfer.rdata = 'x;
    transfer.waits = 0;
    transfer.started = 0;
    return transfer;
  endfunction

  function automatic transfer_t make_kind(input kind_t kind, input int other_waits = 0);
    transfer_t transfer = make(1'b0, 12'h000);
    transfer.kind = kind;
    transfer.other_waits = other_waits;
    return transfer;
  endfunction

  task automatic drive_address(input int index);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'h000;
    hwrite = 1'b0;
    hsize = 3'b010;
    if (index < queue.size()) begin
      haddr = queue[index].address;
      hwrite = queue[index].write;
      hsize = queue[index].size;
      case (queue[index].kind)
        OURS: begin
          hsel = 1'b1;
          htrans = queue[index].sequential ? 2'b11 : 2'b10;
        end
        IDLE_TRANSFER: begin
          hsel = 1'b1;
          htrans = 2'b00;
        end
        BUSY_TRANSFER: begin
          hsel = 1'b1;
          htrans = 2'b01;
        end
        OTHER_SLAVE: begin
          htrans = 2'b10;
        end
        default: ;
      endcase
    end
  endtask

  // Runs the queue from the current cycle; returns 0 when hresetn cut it short.
  task automatic run_queue(output bit completed, input int timeout = 4000);
    int          address_index = 0;
    int          data_index = -1;
    int          cycles = 0;
    bit          sampled_ready = 1'b0;
    bit          sampled_resp = 1'b0;
    logic [31:0] sampled_rdata = '0;
    completed = 1'b0;
    other_phase = 1'b0;
    if (!hclk) begin
      @(posedge hclk);
      #1;
    end
    drive_address(address_index);
    @(negedge hclk);
    sampled_ready = hready_bus;
    sampled_resp = hresp;
    sampled_rdata = hrdata;
    forever begin
      @(posedge hclk);
      #1;
      if (!hresetn) begin
        drive_address(queue.size());
        other_phase = 1'b0;
        return;
      end
      if (sampled_ready) begin
        if (data_index >= 0) begin
          queue[data_index].done = 1'b1;
          queue[data_index].error = sampled_resp;
          queue[data_index].rdata = sampled_rdata;
        end
        data_index = address_index < queue.size() ? address_index : -1;
        if (address_index < queue.size()) begin
          address_index++;
        end
        other_phase = data_index >= 0 && queue[data_index].kind == OTHER_SLAVE;
        other_left = other_phase ? queue[data_index].other_waits : 0;
        if (data_index >= 0) begin
          queue[data_index].started = $time;
          if (queue[data_index].write) begin
            hwdata = queue[data_index].wdata;
          end
        end
        drive_address(address_index);
      end else begin
        if (data_index >= 0) begin
          queue[data_index].waits++;
        end
        if (other_phase && other_left > 0) begin
          other_left--;
        end
      end
      if (data_index < 0 && address_index >= queue.size()) begin
        completed = 1'b1;
        return;
      end
      @(negedge hclk);
      if (!hresetn) begin
        drive_address(queue.size());
        other_phase = 1'b0;
        return;
      end
      sampled_ready = hready_bus;
      sampled_resp = hresp;
      sampled_rdata = hrdata;
      cycles++;
      if (cycles > timeout) begin
        check(1'b0, "AHB transfer timed out");
        drive_address(queue.size());
        other_phase = 1'b0;
        return;
      end
    end
  endtask

  task automatic align_hclk();
    @(posedge hclk);
    #1;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    bit completed;
    queue.delete();
    queue.push_back(make(1'b1, address, data));
    run_queue(completed);
    check(completed && queue[0].error == expect_error,
          $sformatf("write 0x%03x: error %0d, expected %0d", address, queue[0].error, expect_error));
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit completed;
    queue.delete();
    queue.push_back(make(1'b0, address));
    run_queue(completed);
    check(completed && queue[0].error == expect_error,
          $sformatf("read 0x%03x: error %0d, expected %0d", address, queue[0].error, expect_error));
    data = queue[0].rdata;
  endtask

  task automatic expect_word(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_word(address, data);
    check(data === expected, $sformatf("read 0x%03x = 0x%08x, expected 0x%08x", address, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size = 3'b010);
    bit completed;
    int log_size;
    log_size = bus_log.size();
    queue.delete();
    queue.push_back(make(write, address, 32'hDEAD_BEEF, size));
    run_queue(completed);
    check(completed && queue[0].error, $sformatf("%s 0x%03x size %0d: no ERROR", write ? "write" : "read", address, size));
    check(queue[0].waits == 1, $sformatf("ERROR on 0x%03x took %0d wait cycles", address, queue[0].waits));
    repeat (8) @(posedge clk);
    check(bus_log.size() == log_size, $sformatf("illegal transfer 0x%03x reached the clk side", address));
  endtask

  // RESETS
  task automatic reset_both();
    rst_n_pin = 1'b0;
    hresetn = 1'b0;
    #(RESET_LENGTH);
    @(posedge hclk);
    #1;
    rst_n_pin = 1'b1;
    hresetn = 1'b1;
  endtask

  // hresetn asserts at any time and is released 1 ps after an hclk edge,
  // at least RESET_LENGTH later.
  task automatic pulse_hresetn();
    time start;
    start = $time;
    hresetn = 1'b0;
    while ($time - start < RESET_LENGTH) begin
      @(posedge hclk);
    end
    #1;
    hresetn = 1'b1;
  endtask

  time rst_n_asserted = 0;

  task automatic pulse_rst_n();
    rst_n_asserted = $time;
    rst_n_pin = 1'b0;
    #(RESET_LENGTH);
    rst_n_pin = 1'b1;
  endtask

  task automatic wait_clk_ready();
    int cycles = 0;
    while (!u_slave.ready_seen || u_slave.ack_seen) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 100) begin
        check(1'b0, "clk side never became ready");
        return;
      end
    end
    #1;
  endtask

  // ADDRESSES
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] DUMP_LOG2 = 12'h00C;
  localparam logic [11:0] REF_SHIFT = 12'h010;
  localparam logic [11:0] TIMEBASE = 12'h014;
  localparam logic [11:0] UPDATE_COUNT = 12'h018;
  localparam logic [11:0] DUMP_STAMP = 12'h01C;
  localparam logic [11:0] ENABLE = 12'h020;
  localparam logic [11:0] ENABLE_ACTIVE = 12'h024;
  localparam logic [11:0] MEAS_MASK = 12'h028;
  localparam logic [11:0] DELAY = 12'h040;
  localparam logic [11:0] DELAY_ACTIVE = 12'h080;
  localparam logic [11:0] NCO_RATE = 12'h0C0;
  localparam logic [11:0] NCO_PHASE = 12'h100;
  localparam logic [11:0] LOAD_STAMP = 12'h140;
  localparam logic [11:0] NOISE = 12'h180;
  localparam logic [11:0] STATE = 12'h1C0;
  localparam logic [11:0] CORR = 12'h200;
  localparam logic [11:0] SUM = 12'h300;
  localparam logic [11:0] NCO_RATE_ACTIVE = 12'h340;
  localparam logic [11:0] COV = 12'h400;

  function automatic logic [11:0] lane_address(input logic [11:0] base, input int lane);
    return base + 12'(4 * lane);
  endfunction

  // TESTS
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] first;
    $display("test: registers and readback");
    expect_word(ID, 32'h4343_010C);
    $display("  read of ID: %0d wait cycles", queue[0].waits);
    write_word(REF_SHIFT, 32'd0);
    $display("  write of REF_SHIFT: %0d wait cycles", queue[0].waits);
    expect_word(DUMP_LOG2, 32'd14);
    expect_word(CONTROL, 32'h0);
    expect_word(STATUS, 32'h0000_0040);

    write_word(DUMP_LOG2, 32'd3);
    expect_word(DUMP_LOG2, 32'd14);
    write_word(DUMP_LOG2, 32'd30);
    expect_word(DUMP_LOG2, 32'd21);
    write_word(DUMP_LOG2, 32'hFFFF_FFF1);
    expect_word(DUMP_LOG2, 32'd17);
    write_word(DUMP_LOG2, 32'd14);
    expect_word(DUMP_LOG2, 32'd14);
    write_word(DUMP_LOG2, 32'd21);
    expect_word(DUMP_LOG2, 32'd21);
    write_word(DUMP_LOG2, 32'd13);
    expect_word(DUMP_LOG2, 32'd14);
    write_word(DUMP_LOG2, 32'd22);
    expect_word(DUMP_LOG2, 32'd21);

    write_word(REF_SHIFT, 32'hFFFF_FFFD);
    expect_word(REF_SHIFT, 32'd5);
    check(ref_shift == 3'd5, "ref_shift output");
    write_word(ENABLE, 32'hFFFF_FA5A);
    expect_word(ENABLE, 32'h0000_0A5A);
    expect_word(ENABLE_ACTIVE, 32'h0);

    for (int lane = 0; lane < ANTENNAS; lane++) begin
      write_word(lane_address(DELAY, lane), 32'hFFFF_FF00 | 32'(lane * 19 + 7));
      write_word(lane_address(NCO_RATE, lane), 32'h1234_0000 + 32'(lane));
      write_word(lane_address(NCO_PHASE, lane), 32'h8765_0000 + 32'(lane));
    end
    for (int lane = 0; lane < ANTENNAS; lane++) begin
      expect_word(lane_address(DELAY, lane), {24'd0, 8'(lane * 19 + 7)});
      expect_word(lane_address(DELAY_ACTIVE, lane), 32'h0);
      expect_word(lane_address(NCO_RATE, lane), 32'h1234_0000 + 32'(lane));
      expect_word(lane_address(NCO_PHASE, lane), 32'h8765_0000 + 32'(lane));
      expect_word(lane_address(NCO_RATE_ACTIVE, lane), 32'hAC00_0000 + 32'(lane));
      expect_word(lane_address(LOAD_STAMP, lane), 32'h0);
      check(nco_rate_init[lane*32 +: 32] == 32'h1234_0000 + 32'(lane), "nco_rate_init follows the shadow");
      check(nco_phase_init[lane*32 +: 32] == 32'h8765_0000 + 32'(lane), "nco_phase_init follows the shadow");
    end

    for (int index = 0; index < 8; index++) begin
      write_word(lane_address(NOISE, index), 32'h3F80_0000 + 32'(index * 4099));
    end
    for (int index = 0; index < 8; index++) begin
      expect_word(lane_address(NOISE, index), 32'h3F80_0000 + 32'(index * 4099));
      check(noise_out[index] == 32'h3F80_0000 + 32'(index * 4099), "noise output");
    end

    for (int lane = 0; lane < ANTENNAS; lane++) begin
      logic [39:0] value_i;
      logic [39:0] value_q;
      value_i = corr_dump_i[lane*40 +: 40];
      value_q = corr_dump_q[lane*40 +: 40];
      expect_word(CORR + 12'(16 * lane), value_i[31:0]);
      expect_word(CORR + 12'(16 * lane + 4), {{24{value_i[39]}}, value_i[39:32]});
      expect_word(CORR + 12'(16 * lane + 8), value_q[31:0]);
      expect_word(CORR + 12'(16 * lane + 12), {{24{value_q[39]}}, value_q[39:32]});
    end
    expect_word(SUM, sum_dump_i[31:0]);
    expect_word(SUM + 12'h4, {{24{sum_dump_i[39]}}, sum_dump_i[39:32]});
    expect_word(SUM + 12'h8, sum_dump_q[31:0]);
    expect_word(SUM + 12'hC, {{24{sum_dump_q[39]}}, sum_dump_q[39:32]});
    expect_word(UPDATE_COUNT, 32'h33);
    expect_word(MEAS_MASK, 32'h1A5C);

    bist_busy = 1'b1;
    bist_done = 1'b1;
    bist_fail = 1'b1;
    sram_fail = 7'b101_0011;
    update_busy = 1'b1;
    init_busy = 1'b1;
    expect_word(STATUS, 32'h0053_002F | 32'h40);
    bist_busy = 1'b0;
    bist_done = 1'b0;
    bist_fail = 1'b0;
    sram_fail = '0;
    update_busy = 1'b0;
    init_busy = 1'b0;

    read_word(TIMEBASE, first);
    read_word(TIMEBASE, data);
    check(data - first > 10 && data - first < 200, $sformatf("time base advanced by %0d", data - first));
    check(timebase - data < 100, "time base readback is current");

    write_word(CONTROL, 32'h3);
    expect_word(CONTROL, 32'h3);
    check(run && filter_en, "run and filter_en outputs");
    write_word(CONTROL, 32'h0);
    expect_word(CONTROL, 32'h0);
  endtask

  task automatic test_errors();
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    bit completed;
    int log_size;
    $display("test: ERROR responses");
    expect_error(1'b0, ID, 3'b000);
    expect_error(1'b0, ID, 3'b001);
    expect_error(1'b0, ID, 3'b011);
    expect_error(1'b1, CONTROL, 3'b000);
    expect_error(1'b1, CONTROL, 3'b001);
    expect_error(1'b0, 12'h006);
    expect_error(1'b1, 12'h005);
    expect_error(1'b0, 12'h003);
    unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h070, 12'h07C, 12'h0B0, 12'h0F0, 12'h130, 12'h170,
                 12'h1A0, 12'h1BC, 12'h1F8, 12'h1FC, 12'h2C0, 12'h2FC, 12'h310, 12'h33C, 12'h370,
                 12'h380, 12'h3FC, 12'h5A4, 12'h5FC, 12'h7FC, 12'h800, 12'hFFC};
    read_only = '{ID, STATUS, TIMEBASE, UPDATE_COUNT, DUMP_STAMP, ENABLE_ACTIVE, MEAS_MASK,
                  DELAY_ACTIVE, 12'h0AC, LOAD_STAMP, STATE, 12'h1F4, CORR, 12'h2BC, SUM, 12'h30C,
                  NCO_RATE_ACTIVE, COV, 12'h5A0};
    foreach (unmapped[index]) begin
      expect_error(1'b0, unmapped[index]);
      expect_error(1'b1, unmapped[index]);
    end
    foreach (read_only[index]) begin
      expect_error(1'b1, read_only[index]);
    end
    expect_word(lane_address(STATE, 13), {8'hA5, state_generation, 12'h000, 4'd13});
    expect_word(COV + 12'h1A0, {8'hC0, state_generation, 9'h000, 7'd104});
    expect_word(lane_address(DELAY, 11), {24'd0, 8'(11 * 19 + 7)});

    $display("test: pipelined transfers");
    log_size = bus_log.size();
    queue.delete();
    queue.push_back(make(1'b1, REF_SHIFT, 32'h6));
    queue.push_back(make(1'b0, REF_SHIFT));
    queue[1].sequential = 1'b1;
    queue.push_back(make_kind(BUSY_TRANSFER));
    queue.push_back(make(1'b1, ID, 32'h1));
    queue.push_back(make(1'b0, DUMP_LOG2));
    queue.push_back(make_kind(IDLE_TRANSFER));
    queue.push_back(make_kind(OTHER_SLAVE, 3));
    queue.push_back(make(1'b0, ID));
    queue.push_back(make(1'b0, 12'h002));
    queue.push_back(make(1'b0, lane_address(NCO_RATE, 4)));
    queue.push_back(make_kind(IDLE_TRANSFER));
    queue.push_back(make_kind(BUSY_TRANSFER));
    queue.push_back(make(1'b1, lane_address(NCO_PHASE, 2), 32'h5555_AAAA));
    queue.push_back(make(1'b0, lane_address(NCO_PHASE, 2)));
    run_queue(completed);
    check(completed, "pipelined queue completed");
    check(!queue[0].error && !queue[1].error && queue[1].rdata == 32'h6, "write then read REF_SHIFT");
    check(!queue[2].error && queue[2].waits == 0, "BUSY is OKAY without wait");
    check(queue[3].error, "write to ID in a pipeline gets ERROR");
    check(!queue[4].error && queue[4].rdata == 32'd21, "read after ERROR is served");
    check(!queue[5].error && queue[5].waits == 0, "IDLE is OKAY without wait");
    check(!queue[7].error && queue[7].rdata == 32'h4343_010C, "read after another slave's wait states");
    check(queue[8].error, "misaligned read in a pipeline gets ERROR");
    check(!queue[9].error && queue[9].rdata == 32'h1234_0004, "read presented during the second ERROR cycle");
    check(!queue[10].error && queue[10].waits == 0 && !queue[11].error && queue[11].waits == 0, "IDLE and BUSY after a read");
    check(!queue[13].error && queue[13].rdata == 32'h5555_AAAA, "write then read NCO_PHASE");
    check(bus_log.size() - log_size == 7, $sformatf("pipelined queue passed %0d transfers to the clk side", bus_log.size() - log_size));
  endtask

  task automatic test_first_cycle_after_hresetn();
    bit completed;
    $display("test: transfers in the first cycle after hresetn");
    for (int trial = 0; trial < 4; trial++) begin
      align_hclk();
      #(trial * 1700);
      pulse_hresetn();
      queue.delete();
      queue.push_back(make(1'b1, lane_address(NCO_RATE, 7), 32'hF00D_0000 + 32'(trial)));
      queue.push_back(make(1'b0, lane_address(NCO_RATE, 7)));
      run_queue(completed);
      check(completed && !queue[0].error && !queue[1].error && queue[1].rdata == 32'hF00D_0000 + 32'(trial),
            "write and read in the first cycle after hresetn");
      check(queue[0].waits > 0, "write after hresetn went through the bridge");
      align_hclk();
      pulse_hresetn();
      queue.delete();
      queue.push_back(make(1'b0, lane_address(NCO_RATE, 7)));
      run_queue(completed);
      check(completed && !queue[0].error && queue[0].rdata == 32'hF00D_0000 + 32'(trial), "read in the first cycle after hresetn");
    end
  endtask

  // hresetn alone at every phase of a write and of a STATE read that waits.
  task automatic test_hresetn_alone();
    bit          completed;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          points = 0;
    bit          update_released;
    $display("test: hresetn alone during transfers");
    for (int offset = 0; offset < 14 * 2 * HCLK_HALF; offset += 1130) begin
      old_value = 32'h0100_0000 + 32'(offset);
      new_value = 32'h0200_0000 + 32'(offset);
      write_word(lane_address(NCO_RATE, 0), old_value);
      wait_clk_ready();
      queue.delete();
      queue.push_back(make(1'b1, lane_address(NCO_RATE, 0), new_value));
      fork
        run_queue(completed);
        begin
          #(offset);
          pulse_hresetn();
        end
      join
      queue.delete();
      queue.push_back(make(1'b1, lane_address(NCO_PHASE, 1), new_value));
      queue.push_back(make(1'b0, lane_address(NCO_RATE, 0)));
      queue.push_back(make(1'b0, lane_address(NCO_PHASE, 1)));
      run_queue(completed);
      check(completed && !queue[0].error && !queue[1].error && !queue[2].error, "transfers after hresetn");
      check(queue[1].rdata == old_value || queue[1].rdata == new_value,
            $sformatf("offset %0d: NCO_RATE0 = 0x%08x after hresetn", offset, queue[1].rdata));
      check(queue[2].rdata == new_value, "write in the first cycle after hresetn landed");
      check(bus_count(1'b1, lane_address(NCO_RATE, 0), new_value) <= 1, "write executed twice");
      points++;
    end

    for (int offset = 0; offset < 12 * 2 * HCLK_HALF; offset += 2330) begin
      wait_clk_ready();
      align_hclk();
      update_busy = 1'b1;
      queue.delete();
      queue.push_back(make(1'b0, lane_address(STATE, 3)));
      update_released = 1'b0;
      fork
        begin
          #(offset + 600000);
          state_generation = state_generation + 8'd1;
          update_busy = 1'b0;
          update_released = 1'b1;
        end
      join_none
      fork
        run_queue(completed);
        begin
          #(offset);
          pulse_hresetn();
        end
      join
      if (completed) begin
        check(0, $sformatf("offset %0d: STATE read finished while an update ran", offset));
      end
      read_word(REF_SHIFT, data);
      check(data == 32'h6, $sformatf("offset %0d: read after an abandoned STATE read returned 0x%08x", offset, data));
      wait (update_released);
      points++;
    end
    $display("  %0d reset points", points);
  endtask

  // rst_n alone at every phase of a write followed by a read.
  task automatic test_rst_n_alone();
    bit          completed;
    logic [31:0] data;
    logic [31:0] value;
    int          errors_seen = 0;
    int          okays_seen = 0;
    $display("test: rst_n alone during transfers");
    for (int offset = 0; offset < 16 * 2 * HCLK_HALF; offset += 1370) begin
      value = 32'h0300_0000 + 32'(offset);
      wait_clk_ready();
      write_word(lane_address(NCO_RATE, 0), value);
      queue.delete();
      queue.push_back(make(1'b1, lane_address(NCO_RATE, 1), value));
      queue.push_back(make(1'b0, lane_address(NCO_RATE, 0)));
      queue.push_back(make(1'b0, DUMP_LOG2));
      fork
        run_queue(completed);
        begin
          #(offset);
          pulse_rst_n();
        end
      join
      check(completed, "queue finished across rst_n");
      if (!queue[1].error) begin
        if (queue[1].started < rst_n_asserted) begin
          check(queue[1].rdata == value, $sformatf("offset %0d: OKAY read returned 0x%08x", offset, queue[1].rdata));
        end else begin
          check(queue[1].rdata == 32'h0, $sformatf("offset %0d: OKAY read after rst_n returned 0x%08x", offset, queue[1].rdata));
        end
        okays_seen++;
      end else begin
        errors_seen++;
      end
      if (!queue[2].error) begin
        check(queue[2].rdata == 32'd14, "OKAY read of DUMP_LOG2 across rst_n");
      end
      wait_clk_ready();
      expect_word(lane_address(NCO_RATE, 0), 32'h0);
      expect_word(lane_address(NCO_RATE, 1), 32'h0);
      check(bus_count(1'b1, lane_address(NCO_RATE, 1), value) <= 1, "write executed twice");
    end
    $display("  read across rst_n: %0d OKAY, %0d ERROR", okays_seen, errors_seen);

    // Below the minimum length the slave must still end every transfer and
    // never have a write executed twice.
    for (int length = 2000; length < 6 * 2 * HCLK_HALF; length += 3300) begin
      for (int offset = 0; offset < 8 * 2 * HCLK_HALF; offset += 2900) begin
        value = 32'h0600_0000 + 32'(offset) + 32'(length << 16);
        wait_clk_ready();
        queue.delete();
        queue.push_back(make(1'b1, lane_address(NCO_RATE, 1), value));
        queue.push_back(make(1'b0, DUMP_LOG2));
        fork
          run_queue(completed);
          begin
            #(offset);
            rst_n_pin = 1'b0;
            #(length);
            rst_n_pin = 1'b1;
          end
        join
        check(completed, "queue finished across a short rst_n");
        wait_clk_ready();
        read_word(lane_address(NCO_RATE, 1), data);
        if (data != 32'h0) begin
          check(data == value && !queue[0].error, $sformatf("short rst_n %0d at %0d: NCO_RATE1 = 0x%08x", length, offset, data));
        end
        check(bus_count(1'b1, lane_address(NCO_RATE, 1), value) <= 1, "write executed twice after a short rst_n");
      end
    end
    check(okays_seen > 0 && errors_seen > 0, "both outcomes seen across rst_n");

    $display("test: transfers while the clk side is in reset");
    wait_clk_ready();
    rst_n_pin = 1'b0;
    repeat (4) @(posedge hclk);
    #1;
    expect_error(1'b0, ID);
    expect_error(1'b1, CONTROL);
    #(RESET_LENGTH);
    rst_n_pin = 1'b1;
    fork
      begin
        int edges = 0;
        while (!clk_ready) begin
          @(posedge clk);
          #1;
          edges++;
        end
        check(edges == 5, $sformatf("clk_ready rose at edge r+%0d", edges - 1));
      end
    join_none
    begin
      int tries = 0;
      do begin
        queue.delete();
        queue.push_back(make(1'b0, ID));
        run_queue(completed);
        tries++;
      end while (queue[0].error && tries < 20);
      check(!queue[0].error && queue[0].rdata == 32'h4343_010C, "ID after rst_n");
      $display("  %0d ERROR responses after rst_n released", tries - 1);
      check(tries <= 4, "clk side ready within four transfers of rst_n release");
    end
  endtask

  task automatic test_both_resets();
    bit          completed;
    logic [31:0] data;
    $display("test: both resets together");
    for (int offset = 0; offset < 12 * 2 * HCLK_HALF; offset += 1730) begin
      wait_clk_ready();
      write_word(lane_address(NCO_RATE, 2), 32'h0400_0000 + 32'(offset));
      queue.delete();
      queue.push_back(make(1'b1, lane_address(NCO_RATE, 3), 32'h0500_0000 + 32'(offset)));
      queue.push_back(make(1'b0, lane_address(NCO_RATE, 2)));
      fork
        run_queue(completed);
        begin
          #(offset);
          reset_both();
        end
      join
      wait_clk_ready();
      expect_word(lane_address(NCO_RATE, 2), 32'h0);
      expect_word(lane_address(NCO_RATE, 3), 32'h0);
      expect_word(DUMP_LOG2, 32'd14);
      read_word(STATUS, data);
      check(data[6], "INIT_NEEDED after reset");
    end
  endtask

  task automatic pulse_epoch();
    @(posedge clk);
    #1;
    epoch_q = 1'b1;
    @(posedge clk);
    #1;
    epoch_q = 1'b0;
  endtask

  task automatic test_commit();
    logic [31:0] data;
    int          applies;
    bit          completed;
    $display("test: COMMIT and the epoch switch");
    for (int lane = 0; lane < ANTENNAS; lane++) begin
      write_word(lane_address(DELAY, lane), 32'(lane + 100));
    end
    write_word(ENABLE, 32'h0FFF);
    applies = apply_count;
    repeat (3) begin
      pulse_epoch();
      repeat (20) @(posedge clk);
    end
    check(apply_count == applies, "epoch without COMMIT applied");
    expect_word(lane_address(DELAY_ACTIVE, 5), 32'h0);
    expect_word(ENABLE_ACTIVE, 32'h0);

    write_word(CONTROL, 32'h4);
    expect_word(CONTROL, 32'h4);
    read_word(STATUS, data);
    check(data[4], "COMMIT_PENDING in STATUS");
    check(delay_active == '0 && enable_active == '0, "COMMIT alone applied");
    pulse_epoch();
    repeat (3) @(posedge clk);
    check(apply_count == applies + 1, "one cfg_apply at the epoch");
    for (int lane = 0; lane < ANTENNAS; lane++) begin
      check(delay_active[lane*8 +: 8] == 8'(lane + 100), "delay applied");
    end
    check(enable_active == 12'hFFF, "enable applied");
    expect_word(CONTROL, 32'h0);
    expect_word(lane_address(DELAY_ACTIVE, 11), 32'd111);
    expect_word(ENABLE_ACTIVE, 32'hFFF);
    pulse_epoch();
    repeat (3) @(posedge clk);
    check(apply_count == applies + 1, "second epoch applied again");

    // A shadow write in the cycle of the applying epoch waits for the copy.
    write_word(CONTROL, 32'h4);
    queue.delete();
    queue.push_back(make(1'b1, lane_address(DELAY, 0), 32'd55));
    queue.push_back(make(1'b1, lane_address(NCO_RATE, 0), 32'h7777_0000));
    queue.push_back(make(1'b1, CONTROL, 32'h4));
    queue.push_back(make(1'b1, lane_address(NCO_RATE, 0), 32'h7777_1111));
    fork
      run_queue(completed);
      begin
        @(posedge clk iff bus_req);
        #1;
        epoch_q = 1'b1;
        @(posedge clk);
        #1;
        epoch_q = 1'b0;
      end
    join
    repeat (3) @(posedge clk);
    check(apply_count == applies + 2, "apply during a write");
    check(delay_active[7:0] == 8'd100, "write on the apply edge reached the active delay");
    expect_word(lane_address(DELAY, 0), 32'd55);
    expect_word(CONTROL, 32'h4);

    // The NCO shadow seen at cfg_apply is the one present at the copy.
    queue.delete();
    queue.push_back(make(1'b1, lane_address(NCO_RATE, 0), 32'h7777_2222));
    applies = apply_count;
    fork
      run_queue(completed);
      begin
        @(posedge clk iff bus_req);
        #1;
        epoch_q = 1'b1;
        @(posedge clk);
        #1;
        epoch_q = 1'b0;
        check(cfg_apply, "cfg_apply after the epoch");
        check(nco_rate_init[31:0] == 32'h7777_1111, $sformatf("NCO rate at cfg_apply 0x%08x", nco_rate_init[31:0]));
      end
    join
    check(apply_count == applies + 1, "apply during an NCO write");
    expect_word(lane_address(NCO_RATE, 0), 32'h7777_2222);
    check(delay_active[7:0] == 8'd55, "delay of the second commit");
    expect_word(CONTROL, 32'h0);

    // COMMIT written on the apply edge stays armed for the next epoch.
    write_word(CONTROL, 32'h4);
    queue.delete();
    queue.push_back(make(1'b1, CONTROL, 32'h4));
    fork
      run_queue(completed);
      begin
        @(posedge clk iff bus_req);
        #1;
        epoch_q = 1'b1;
        @(posedge clk);
        #1;
        epoch_q = 1'b0;
      end
    join
    expect_word(CONTROL, 32'h4);
    write_word(lane_address(DELAY, 0), 32'd56);
    pulse_epoch();
    repeat (3) @(posedge clk);
    check(delay_active[7:0] == 8'd56, "COMMIT written on the apply edge stays armed");
    expect_word(CONTROL, 32'h0);
  endtask

  task automatic test_waiting_reads();
    logic [31:0] data;
    bit          completed;
    $display("test: STATE and COV reads wait for the filter");
    update_busy = 1'b1;
    queue.delete();
    queue.push_back(make(1'b0, lane_address(STATE, 2)));
    fork
      run_queue(completed);
      begin
        #2000000;
        check(queue[0].done == 1'b0, "STATE read finished during an update");
        state_generation = 8'h5C;
        @(posedge clk);
        #1;
        update_busy = 1'b0;
      end
    join
    check(completed && !queue[0].error && queue[0].rdata == 32'hA55C_0002, "STATE read after the update");

    init_busy = 1'b1;
    queue.delete();
    queue.push_back(make(1'b0, lane_address(STATE, 0)));
    fork
      run_queue(completed);
      begin
        #1000000;
        check(queue[0].done == 1'b0, "STATE read finished during an init");
        state_generation = 8'h5D;
        @(posedge clk);
        #1;
        init_busy = 1'b0;
      end
    join
    check(completed && queue[0].rdata == 32'hA55D_0000, "STATE read after the init");

    update_busy = 1'b1;
    queue.delete();
    queue.push_back(make(1'b0, COV + 12'h044));
    fork
      run_queue(completed);
      begin
        #1500000;
        check(queue[0].done == 1'b0, "COV read finished during an update");
        state_generation = 8'h5E;
        @(posedge clk);
        #1;
        update_busy = 1'b0;
      end
    join
    check(completed && queue[0].rdata == {8'hC0, 8'h5E, 9'h000, 7'd17}, "COV read after the update");
    expect_word(COV, {8'hC0, 8'h5E, 9'h000, 7'd0});
  endtask

  task automatic test_dump_timer();
    longint dump_cycles [$];
    longint epoch_cycle;
    logic [31:0] stamp;
    logic [31:0] dump_timebase;
    $display("test: dump timer and stamps");
    write_word(DUMP_LOG2, 32'd14);
    write_word(CONTROL, 32'h1);
    repeat (100) @(posedge clk);
    check(!dump, "dump before the first epoch");
    fork
      begin
        pulse_epoch();
      end
      begin
        @(posedge clk iff epoch_q);
        epoch_cycle = clk_cycle;
        repeat (3) begin
          @(posedge clk iff dump);
          dump_cycles.push_back(clk_cycle);
          if (dump_cycles.size() == 1) begin
            dump_timebase = timebase;
          end
        end
      end
    join
    check(dump_cycles[0] == epoch_cycle + 1, $sformatf("first dump %0d cycles after the epoch", dump_cycles[0] - epoch_cycle));
    check(dump_cycles[1] - dump_cycles[0] == 16384, "dump interval 2^14");
    check(dump_cycles[2] - dump_cycles[1] == 16384, "dump interval 2^14 again");
    read_word(DUMP_STAMP, stamp);
    check(stamp == dump_timebase + 32'd32768, $sformatf("DUMP_STAMP 0x%08x", stamp));

    @(posedge clk);
    #1;
    nco_load = 1'b1;
    nco_load_mask = 12'b1000_0000_0101;
    dump_timebase = timebase;
    @(posedge clk);
    #1;
    nco_load = 1'b0;
    expect_word(lane_address(LOAD_STAMP, 0), dump_timebase);
    expect_word(lane_address(LOAD_STAMP, 2), dump_timebase);
    expect_word(lane_address(LOAD_STAMP, 11), dump_timebase);
    expect_word(lane_address(LOAD_STAMP, 1), 32'h0);

    write_word(CONTROL, 32'h0);
    repeat (3) @(posedge clk);
    fork
      begin
        repeat (40000) @(posedge clk);
      end
      begin
        @(posedge clk iff dump);
        check(1'b0, "dump while RUN is low");
      end
    join_any
    disable fork;
  endtask

  task automatic test_init_status();
    logic [31:0] data;
    bit          seen_request;
    $display("test: FILTER_INIT and INIT_NEEDED");
    seen_request = 1'b0;
    fork
      write_word(CONTROL, 32'h8);
      begin
        @(posedge clk iff filter_init_req);
        seen_request = 1'b1;
        @(posedge clk);
        check(!filter_init_req, "filter_init_req longer than one cycle");
        #1;
        repeat (200) @(posedge clk);
        #1;
        init_busy = 1'b1;
      end
    join
    check(seen_request, "filter_init_req pulse");
    expect_word(CONTROL, 32'h8);
    repeat (300) @(posedge clk);
    expect_word(CONTROL, 32'h8);
    @(posedge clk);
    #1;
    init_busy = 1'b0;
    repeat (3) @(posedge clk);
    expect_word(CONTROL, 32'h0);
    read_word(STATUS, data);
    check(!data[6], "INIT_NEEDED cleared by an init");
    @(posedge clk);
    #1;
    bist_restart = 1'b1;
    @(posedge clk);
    #1;
    bist_restart = 1'b0;
    read_word(STATUS, data);
    check(data[6], "INIT_NEEDED set by the memory test");
  endtask

  // MAIN
  initial begin
    #(RESET_LENGTH);
    @(posedge hclk);
    #1;
    rst_n_pin = 1'b1;
    hresetn = 1'b1;
    wait_clk_ready();

    test_registers();
    test_errors();
    test_first_cycle_after_hresetn();
    test_hresetn_alone();
    test_commit();
    test_waiting_reads();
    test_dump_timer();
    test_init_status();
    test_rst_n_alone();
    test_both_resets();

    if (errors == 0) begin
      $display("PASS tb_ahb_path");
    end else begin
      $display("FAIL tb_ahb_path: %0d errors", errors);
    end
    $finish;
  end

endmodule
