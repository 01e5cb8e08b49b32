`timescale 1ns/1ps

module combining_core_tb;

`ifdef TB_A12
  localparam int ANTENNAS = 12;                 // combining_core_a12
  localparam string DATA = "tests/cases/bench_a12/";
  localparam string GENERATOR_OPTIONS = "--antennas 12 ";
`else
  localparam int ANTENNAS = 10;                 // the top's default, and the schedules'
  localparam string DATA = "tests/cases/bench/";
  localparam string GENERATOR_OPTIONS = "";
`endif
  localparam int SCHEDULE_WORDS = 1 << 17;
  localparam int HISTORY = 1 << 12;
  localparam int LATENCY = 11;                  // port to port beyond the programmed delay
  localparam int FIRST_SAMPLE_EDGE = 2;         // edges from rst_n release to sample 0
  localparam int UPDATE_LATENCY = 8192;
  localparam int TIMEOUT = 400;                 // hclk cycles of one ordinary transfer
  localparam int WAIT_TIMEOUT = 6000;           // hclk cycles of a read held by an update
  localparam logic [11:0] SCRATCH = 12'h100 + 4 * (ANTENNAS - 1);   // NCO_PHASE, a shadow only

  // RECORD TAGS
  localparam int SEG = 'h01;
  localparam int END = 'h02;
  localparam int TONE = 'h10;
  localparam int ZERO = 'h11;
  localparam int RANDOM = 'h12;
  localparam int VALID = 'h13;
  localparam int EPOCH = 'h14;
  localparam int MARK = 'h15;
  localparam int WRITE = 'h20;
  localparam int WRITE_ERR = 'h21;
  localparam int READ = 'h22;
  localparam int READ_ERR = 'h23;
  localparam int READ_WAIT = 'h24;
  localparam int READ_EITHER = 'h25;
  localparam int READ_TIME = 'h26;
  localparam int WRITE_RETRY = 'h27;
  localparam int READ_RETRY = 'h28;
  localparam int PROTOCOL = 'h29;
  localparam int PAIR = 'h2A;
  localparam int RESET = 'h30;
  localparam int RELEASE = 'h31;
  localparam int SEG_END = 'h32;
  localparam int BIST = 'h33;
  localparam int PINS = 'h34;
  localparam int TEST_MODE = 'h35;
  localparam int PULSE = 'h36;
  localparam int SRAM_FAULT = 'h37;
  localparam int EXPECT_ZERO = 'h40;
  localparam int COUNT_VALID = 'h41;
  localparam int VALID_RULE = 'h42;
  localparam int MARKER = 'h43;
  localparam int UPDATE_STAMPS = 'h44;
  localparam int PHASE = 'h45;
  localparam int RANGE = 'h46;
  localparam int WINDOW = 'h47;
  localparam int FIGURES = 'h48;
  localparam int RANDOM_STATE = 'h50;
  localparam int SWEEP = 'h51;
  localparam int RESET_PATH = 'h52;
  localparam int SHORT_RESETS = 'h53;

  localparam int ANY_OUTCOME = 1;
  localparam int SEG_CHECKED = 2;
  localparam int RESET_CLK = 1;
  localparam int RESET_AHB = 2;
  localparam int RESET_OVERLAP = 1;
  localparam int RESET_HOLD = 2;
  localparam int RESET_RANDOM_OFFSET = 4;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORT = 2;

  // CLOCKS
  real period_ns;
  logic clk;
  logic hclk;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.45;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock starts at an odd offset so that its edges drift across clk.
  initial begin
    hclk = 1'b0;
    #7.3;
    forever #10.0 hclk = ~hclk;
  end

  int edge_count;
  initial edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // DESIGN
  logic                    rst_n;
  logic                    hresetn;
  logic [16*ANTENNAS-1:0]  ch_sample;
  logic                    ch_valid;
  logic                    ch_epoch;
  logic [31:0]             dm_sample;
  logic                    dm_valid;
  logic                    hsel;
  logic [11:0]             haddr;
  logic [1:0]              htrans;
  logic                    hwrite;
  logic [2:0]              hsize;
  logic [31:0]             hwdata;
  logic                    hready;
  logic                    hready_low;
  logic [31:0]             hrdata;
  logic                    hreadyout;
  logic                    hresp;
  logic                    bist_start;
  logic                    bist_done;
  logic                    bist_fail;
  logic                    scan_en;
  logic                    test_mode;
  logic [15:0]             scan_in;
  logic [15:0]             scan_out;

  assign hready = hreadyout & ~hready_low;

`ifdef TB_A12
  combining_core_a12 dut (
`else
  combining_core dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ch_sample(ch_sample),
    .ch_valid(ch_valid),
    .ch_epoch(ch_epoch),
    .dm_sample(dm_sample),
    .dm_valid(dm_valid),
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
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ahb_master master (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready_low(hready_low),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp)
  );

  output_scoreboard #(
    .HISTORY(HISTORY)
  ) board (
    .clk(clk),
    .dm_sample(dm_sample),
    .dm_valid(dm_valid),
    .edge_count(edge_count)
  );

`ifdef TB_FAULTS
  // SRAM FAULT
  // sram_fault, bound into every macro, holds this bit of the SRAM numbered here.
  int   fault_sram = -1;
  int   fault_address = 0;
  int   fault_bit = 0;
  logic fault_value = 1'b0;

`endif
  // SCHEDULE
  logic [31:0] schedule [0:SCHEDULE_WORDS-1];
  logic [15:0] tone_table [0:1023];
  string test_name;
  int errors = 0;
  int seed;

  function automatic int word(input int record, input int index);
    return int'(schedule[record * 8 + index]);
  endfunction

  task automatic note(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s: %s", $realtime, test_name, text);
  endtask

  // SEGMENT TIME
  // Cycle n of a segment is the edge that takes its sample n into the input register, and
  // output n is the value on dm_sample after that edge.
  int first_edge = 0;
  bit stimulus_on = 1'b0;
  bit random_traffic = 1'b0;
  int stim_next = 0;
  int stim_end = 0;

  function automatic int now_cycle();
    return edge_count - first_edge;
  endfunction

  task automatic wait_cycle(input int cycle);
    if (cycle < 0)
      return;
    while (now_cycle() < cycle)
      @(negedge clk);
  endtask

  // LANE STIMULUS
  int          lane_mode [ANTENNAS];
  logic [31:0] lane_phase [ANTENNAS];
  logic [31:0] lane_rate [ANTENNAS];
  logic [31:0] lane_accel [ANTENNAS];
  int          lane_amplitude [ANTENNAS];
  int          lane_noise [ANTENNAS];
  logic [31:0] lane_state [ANTENNAS];
  bit          mark_set [ANTENNAS];
  logic [15:0] mark_value [ANTENNAS];
  bit          input_valid;
  bit          input_epoch;
  bit          valid_history [0:HISTORY-1];

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int clamp8(input int value);
    return value > 127 ? 127 : (value < -128 ? -128 : value);
  endfunction

  task automatic clear_lanes();
    for (int k = 0; k < ANTENNAS; k++) begin
      lane_mode[k] = 0;
      lane_phase[k] = '0;
      lane_rate[k] = '0;
      lane_accel[k] = '0;
      lane_amplitude[k] = 128;
      lane_noise[k] = 0;
      lane_state[k] = 32'd1;
      mark_set[k] = 1'b0;
    end
    input_valid = 1'b0;
  endtask

  task automatic apply_stimulus(input int record, input int cycle);
    int tag;
    int lane;
    tag = word(record, 0);
    case (tag)
      TONE: begin
        lane = word(record, 2);
        lane_mode[lane] = 1;
        lane_phase[lane] = word(record, 3);
        lane_rate[lane] = word(record, 4);
        lane_accel[lane] = word(record, 5);
        lane_amplitude[lane] = word(record, 6) & 'hFF;
        lane_noise[lane] = (word(record, 6) >> 8) & 'hFF;
        lane_state[lane] = word(record, 7) == 0 ? 32'd1 : word(record, 7);
      end
      ZERO: begin
        for (int k = 0; k < ANTENNAS; k++)
          if (word(record, 2) & (1 << k))
            lane_mode[k] = 0;
      end
      RANDOM: begin
        for (int k = 0; k < ANTENNAS; k++)
          if (word(record, 2) & (1 << k)) begin
            lane_mode[k] = 2;
            lane_state[k] = word(record, 3) + 32'h9E3779B9 * (k + 1);
            if (lane_state[k] == 0)
              lane_state[k] = 32'd1;
          end
      end
      VALID: input_valid = word(record, 2) & 1;
      EPOCH: input_epoch = (word(record, 1) == cycle);
      MARK: begin
        if (word(record, 1) == cycle) begin
          mark_set[word(record, 2)] = 1'b1;
          mark_value[word(record, 2)] = word(record, 3);
        end
      end
      default: note($sformatf("record %0d: tag %0h is not stimulus", record, tag));
    endcase
  endtask

  function automatic logic [15:0] lane_sample(input int k);
    logic [15:0] entry;
    int i;
    int q;
    int half;
    int mask;
    case (lane_mode[k])
      1: begin
        entry = tone_table[lane_phase[k][31:22]];
        i = (int'($signed(entry[15:8])) * lane_amplitude[k]) >>> 7;
        q = (int'($signed(entry[7:0])) * lane_amplitude[k]) >>> 7;
        if (lane_noise[k] != 0) begin
          lane_state[k] = xorshift(lane_state[k]);
          half = 1 << (lane_noise[k] - 1);
          mask = (1 << lane_noise[k]) - 1;
          i = clamp8(i + int'(lane_state[k] & mask) - half);
          q = clamp8(q + int'((lane_state[k] >> 16) & mask) - half);
        end
        lane_phase[k] = lane_phase[k] + lane_rate[k];
        lane_rate[k] = lane_rate[k] + lane_accel[k];
        return {i[7:0], q[7:0]};
      end
      2: begin
        lane_state[k] = xorshift(lane_state[k]);
        return lane_state[k][15:0];
      end
      default: return 16'h0000;
    endcase
  endfunction

  // Inputs change at the falling edge before the edge that takes them.
  always @(negedge clk) begin
    int cycle;
    logic [15:0] value;
    cycle = edge_count + 1 - first_edge;
    input_epoch = 1'b0;
    if (random_traffic) begin
      for (int k = 0; k < ANTENNAS; k++)
        ch_sample[16*k +: 16] = 16'($urandom());
      ch_valid = ($urandom_range(0, 3) != 0);
      ch_epoch = ($urandom_range(0, 63) == 0);
    end else if (!stimulus_on || cycle < 0) begin
      ch_sample = '0;
      ch_valid = 1'b0;
      ch_epoch = 1'b0;
    end else begin
      while (stim_next < stim_end && word(stim_next, 1) <= cycle) begin
        apply_stimulus(stim_next, cycle);
        stim_next++;
      end
      for (int k = 0; k < ANTENNAS; k++) begin
        value = lane_sample(k);
        if (mark_set[k]) begin
          value = mark_value[k];
          mark_set[k] = 1'b0;
        end
        ch_sample[16*k +: 16] = value;
      end
      ch_valid = input_valid;
      ch_epoch = input_epoch;
      valid_history[cycle % HISTORY] = input_valid;
    end
  end

  // SEGMENTS
  int segment_count;

  task automatic start_segment(input int record, input int edge_index);
    segment_count = word(record, 1);
    first_edge = edge_index;
    stim_next = word(record, 6);
    stim_end = stim_next + word(record, 7);
    clear_lanes();
    stimulus_on = 1'b1;
    board.start(word(record, 1), edge_index, word(record, 2), word(record, 3), word(record, 4),
                (word(record, 5) & SEG_CHECKED) != 0);
  endtask

  // RESETS
  realtime reset_time;
  realtime ahb_release_time;
  bit immediate_next = 1'b0;

  task automatic assert_resets(input int which);
    reset_time = $realtime;
    if (which & RESET_CLK) begin
      rst_n = 1'b0;
      stimulus_on = 1'b0;
      board.stop(1'b1);
    end
    if (which & RESET_AHB)
      hresetn = 1'b0;
  endtask

  // rst_n is released at a falling edge of clk, so the first sample edge is known, or at once
  // when exact is set. hresetn is released after a falling edge of hclk, as AHB releases it.
  // The segment in the record after a reset of clk starts with the release of rst_n, which
  // can come up to three clk cycles before that of hresetn.
  task automatic release_resets(input int which, input realtime not_before, input bit exact,
                                input int segment_record);
    if ($realtime < not_before)
      #(not_before - $realtime);
    fork
      begin
        if (which & RESET_CLK) begin
          if (!exact)
            @(negedge clk);
          rst_n = 1'b1;
          if (segment_record >= 0)
            start_segment(segment_record, edge_count + 1 + FIRST_SAMPLE_EDGE);
        end
      end
      begin
        if (which & RESET_AHB) begin
          @(negedge hclk);
          hresetn = 1'b1;
          ahb_release_time = $realtime;
        end
      end
    join
    immediate_next = (which & RESET_AHB) && ahb_release_time == $realtime;
  endtask

  // AHB ACCESSES
  task automatic access(input bit write, input int addr, input int data, input int size,
                        input int timeout, output logic [31:0] rdata, output int response,
                        output int waits);
    bit immediate;
    immediate = immediate_next;
    immediate_next = 1'b0;
    master.transfer(write, addr[11:0], data, size[2:0], immediate, timeout, rdata, response, waits);
  endtask

  function automatic string hex(input int value);
    return $sformatf("%08x", value);
  endfunction

  logic [31:0] slot [0:63];
  bit          either_new [0:7];

  task automatic check_deadline(input int record, input int deadline);
    if (deadline != 0 && now_cycle() > deadline)
      note($sformatf("access to %03x scheduled at cycle %0d ended at cycle %0d, after %0d",
                     word(record, 2), word(record, 1), now_cycle(), deadline));
  endtask

  task automatic execute(input int record);
    int tag;
    int addr;
    int response;
    int waits;
    int tries;
    int start_cycle;
    bit any;
    logic [31:0] data;
    logic [31:0] mask;
    tag = word(record, 0);
    addr = word(record, 2);
    any = (word(record, 5) & ANY_OUTCOME) != 0;
    case (tag)
      WRITE: begin
        access(1'b1, addr, word(record, 3), word(record, 4), TIMEOUT, data, response, waits);
        if (!any && response != OKAY)
          note($sformatf("write of %s to %03x: %s", hex(word(record, 3)), addr,
                         master.response_name(response)));
        if (!any)
          check_deadline(record, word(record, 6));
      end
      WRITE_ERR: begin
        access(1'b1, addr, word(record, 3), word(record, 4), TIMEOUT, data, response, waits);
        if (response != ERROR)
          note($sformatf("write to %03x with hsize %0d: %s, expected ERROR", addr, word(record, 4),
                         master.response_name(response)));
      end
      READ: begin
        mask = word(record, 4);
        access(1'b0, addr, 0, 2, TIMEOUT, data, response, waits);
        if (response == OKAY && (data & mask) !== word(record, 3))
          note($sformatf("read of %03x gave %s, expected %s (mask %s)", addr, hex(data),
                         hex(word(record, 3)), hex(mask)));
        else if (response != OKAY && !(any && response != 3))
          note($sformatf("read of %03x: %s", addr, master.response_name(response)));
        if (word(record, 7) != 0)
          slot[word(record, 7)] = data;
        if (!any)
          check_deadline(record, word(record, 6));
      end
      READ_ERR: begin
        access(1'b0, addr, 0, word(record, 3), TIMEOUT, data, response, waits);
        if (response != ERROR)
          note($sformatf("read of %03x with hsize %0d: %s, expected ERROR", addr, word(record, 3),
                         master.response_name(response)));
      end
      READ_WAIT: begin
        mask = word(record, 4);
        start_cycle = now_cycle();
        access(1'b0, addr, 0, 2, WAIT_TIMEOUT, data, response, waits);
        if (response != OKAY)
          note($sformatf("read of %03x during an update: %s", addr, master.response_name(response)));
        else if ((data & mask) !== word(record, 3))
          note($sformatf("read of %03x during an update gave %s, expected %s after the update",
                         addr, hex(data), hex(word(record, 3))));
        if (now_cycle() < word(record, 5))
          note($sformatf("read of %03x issued at cycle %0d ended at cycle %0d, before the update ended at %0d",
                         addr, start_cycle, now_cycle(), word(record, 5)));
        if (word(record, 7) != 0)
          slot[word(record, 7)] = data;
      end
      READ_EITHER: begin
        access(1'b0, addr, 0, 2, WAIT_TIMEOUT, data, response, waits);
        if (response != OKAY) begin
          note($sformatf("read of %03x: %s", addr, master.response_name(response)));
        end else if (data === word(record, 4) && data !== word(record, 3)) begin
          either_new[word(record, 5) & 7] = 1'b1;
        end else if (data === word(record, 3) && data !== word(record, 4)) begin
          if (either_new[word(record, 5) & 7])
            note($sformatf("read of %03x gave the value from before the update after a later one",
                           addr));
        end else if (data !== word(record, 3)) begin
          note($sformatf("read of %03x gave %s, neither %s before nor %s after the update", addr,
                         hex(data), hex(word(record, 3)), hex(word(record, 4))));
        end
      end
      READ_TIME: begin
        start_cycle = now_cycle();
        access(1'b0, addr, 0, 2, TIMEOUT, data, response, waits);
        if (response != OKAY)
          note($sformatf("read of TIMEBASE: %s", master.response_name(response)));
        else if (int'(data) < start_cycle - 4 || int'(data) > now_cycle() + 4)
          note($sformatf("TIMEBASE read %0d between cycles %0d and %0d", data, start_cycle,
                         now_cycle()));
      end
      WRITE_RETRY, READ_RETRY: begin
        tries = 0;
        mask = word(record, 4);
        do begin
          if (tries > 0)
            @(negedge hclk);
          access(tag == WRITE_RETRY, addr, word(record, 3), 2, TIMEOUT, data, response, waits);
          tries++;
          if (tries == 1 && tag == WRITE_RETRY && word(record, 4) != 0 && response != ERROR)
            note($sformatf("first write after the reset: %s, expected ERROR",
                           master.response_name(response)));
        end while (response == ERROR && tries < 200);
        if (response != OKAY)
          note($sformatf("access to %03x after a reset: %s after %0d tries", addr,
                         master.response_name(response), tries));
        else if (tag == READ_RETRY && (data & mask) !== word(record, 3))
          note($sformatf("read of %03x after a reset gave %s, expected %s", addr, hex(data),
                         hex(word(record, 3))));
        if (tag == READ_RETRY && word(record, 7) != 0)
          slot[word(record, 7)] = data;
      end
      PROTOCOL: begin
        master.protocol(word(record, 2), word(record, 3), word(record, 4), response);
        if (response != OKAY)
          note($sformatf("protocol case %0d: %s", word(record, 2), master.response_name(response)));
      end
      PAIR: begin
        int write_response;
        master.write_then_read(word(record, 2), word(record, 3), word(record, 4), data,
                               write_response, response);
        if (write_response != OKAY || response != OKAY)
          note($sformatf("pipelined write to %03x and read of %03x: %s, %s", word(record, 2),
                         word(record, 4), master.response_name(write_response),
                         master.response_name(response)));
        else if (data !== word(record, 5))
          note($sformatf("pipelined read of %03x gave %s, expected %s", word(record, 4), hex(data),
                         hex(word(record, 5))));
      end
      default: note($sformatf("record %0d: unknown tag %0h", record, tag));
    endcase
  endtask

  // OUTPUT HISTORY CHECKS
  int latency_min = 1 << 30;
  int latency_max = 0;
  int markers = 0;
  int update_min = 1 << 30;
  int update_max = 0;
  int update_loads = 0;
  int updates = 0;
  int lane_latency [ANTENNAS];          // -1 until the lane's mark is seen
  int lane_update [ANTENNAS];           // first dump-to-load latency of the lane, -1 if none

  function automatic bit window_held(input int first, input int last);
    return first >= 0 && board.held(first) && board.held(last - 1);
  endfunction

  task automatic expect_zero(input int first, input int last);
    if (!window_held(first, last)) begin
      note($sformatf("outputs %0d to %0d are not in the history", first, last - 1));
      return;
    end
    for (int cycle = first; cycle < last; cycle++)
      if (board.sample_at(cycle) !== 32'b0) begin
        note($sformatf("output %0d is %08x, expected zero from unwritten delay-line words", cycle,
                       board.sample_at(cycle)));
        return;
      end
  endtask

  task automatic count_valid(input int first, input int last, input int count);
    int seen;
    if (!window_held(first, last)) begin
      note($sformatf("outputs %0d to %0d are not in the history", first, last - 1));
      return;
    end
    seen = 0;
    for (int cycle = first; cycle < last; cycle++)
      seen += board.sample_valid(cycle);
    if (seen != count)
      note($sformatf("%0d of the outputs %0d to %0d have dm_valid high, expected %0d", seen, first,
                     last - 1, count));
  endtask

  // dm_valid at output n must be high exactly when every input from n-10-D to n-10 was valid,
  // D being the largest enabled delay.
  task automatic valid_rule(input int first, input int last, input int largest);
    bit rule;
    int reported;
    reported = 0;
    if (!window_held(first, last) || first - LATENCY - largest < 0) begin
      note($sformatf("outputs %0d to %0d are not in the history", first, last - 1));
      return;
    end
    for (int cycle = first; cycle < last; cycle++) begin
      rule = 1'b1;
      for (int n = cycle - (LATENCY - 1) - largest; n <= cycle - (LATENCY - 1); n++)
        rule &= valid_history[n % HISTORY];
      if (board.sample_valid(cycle) !== rule && reported < 3) begin
        reported++;
        note($sformatf("output %0d has dm_valid %0d, the input valid run gives %0d", cycle,
                       board.sample_valid(cycle), rule));
      end
    end
  endtask

  task automatic marker(input int lane, input int mark, input int delay);
    int latency;
    latency = -1;
    if (!window_held(mark, mark + 280)) begin
      note($sformatf("outputs after the mark on lane %0d are not in the history", lane));
      return;
    end
    for (int cycle = mark; cycle < mark + 280; cycle++)
      if (board.sample_valid(cycle) === 1'b1 && board.sample_at(cycle) !== 32'b0) begin
        latency = cycle - mark + 1 - delay;
        break;
      end
    if (latency < 0) begin
      note($sformatf("the mark on lane %0d never reached dm_sample", lane));
      return;
    end
    $display("lane %0d delay %0d: mark at cycle %0d out %0d cycles beyond the delay", lane, delay,
             mark, latency);
    if (latency != LATENCY)
      note($sformatf("lane %0d latency %0d cycles beyond its delay, expected %0d", lane, latency,
                     LATENCY));
    if (lane_latency[lane] >= 0 && lane_latency[lane] != latency)
      note($sformatf("lane %0d latency %0d cycles, %0d at its earlier mark", lane, latency,
                     lane_latency[lane]));
    if (latency > lane_latency[lane])
      lane_latency[lane] = latency;
    markers++;
    if (latency > latency_max)
      latency_max = latency;
    if (latency < latency_min)
      latency_min = latency;
  endtask

  // A lane whose LOAD_STAMP is older than DUMP_STAMP did not load after this dump.
  task automatic update_stamps(input int dump_slot, input int first_slot);
    int latency;
    int loaded;
    loaded = 0;
    for (int k = 0; k < ANTENNAS; k++) begin
      latency = int'(slot[first_slot + k] - slot[dump_slot]);
      if (latency <= 0) begin
        $display("update %0d lane %0d: not loaded", updates, k);
        continue;
      end
      $display("update %0d lane %0d: loaded %0d cycles after the dump", updates, k, latency);
      loaded++;
      update_loads++;
      if (latency != UPDATE_LATENCY)
        note($sformatf("lane %0d loaded %0d cycles after the dump, expected %0d", k, latency,
                       UPDATE_LATENCY));
      if (lane_update[k] < 0) begin
        lane_update[k] = latency;
      end else if (latency != lane_update[k]) begin
        note($sformatf("lane %0d loaded %0d cycles after the dump, %0d at an earlier update", k,
                       latency, lane_update[k]));
        if (latency > lane_update[k])
          lane_update[k] = latency;
      end
      if (latency > update_max)
        update_max = latency;
      if (latency < update_min)
        update_min = latency;
    end
    $display("update %0d after the dump at time base %0d: %0d lanes loaded", updates,
             slot[dump_slot], loaded);
    updates++;
  endtask

  // The phase of a lane's dump register must lie within atan(tolerance / 1024).
  task automatic phase_check(input int first_slot, input int tolerance);
    longint i;
    longint q;
    i = {{24{slot[first_slot + 1][7]}}, slot[first_slot + 1][7:0], slot[first_slot]};
    q = {{24{slot[first_slot + 3][7]}}, slot[first_slot + 3][7:0], slot[first_slot + 2]};
    $display("dump register I %0d Q %0d", i, q);
    if (i <= 0 || (q < 0 ? -q : q) * 1024 > tolerance * i)
      note($sformatf("dump register phase I %0d Q %0d is outside %0d/1024", i, q, tolerance));
  endtask

  task automatic range_check(input int index, input int centre, input int tolerance);
    int difference;
    difference = int'(slot[index]) - centre;
    $display("value %0d, expected %0d within %0d", int'(slot[index]), centre, tolerance);
    if (difference > tolerance || difference < -tolerance)
      note($sformatf("read value %0d is more than %0d from %0d", int'(slot[index]), tolerance,
                     centre));
  endtask

  task automatic figures();
    $display("FIGURE output_samples %0d", board.window_samples);
    $display("FIGURE window_cycles %0d", board.window_cycles);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    $display("FIGURE update_latency_min_cycles %0d", update_min);
    $display("FIGURE update_latency_max_cycles %0d", update_max);

    // per lane, the worst value where several measurements differ (which fails the run)
    for (int k = 0; k < ANTENNAS; k++) begin
      if (lane_latency[k] < 0)
        note($sformatf("latency of lane %0d not measured", k));
      else
        $display("FIGURE latency_lane%0d_cycles %0d", k, lane_latency[k]);
    end
    for (int k = 0; k < ANTENNAS; k++) begin
      if (lane_update[k] < 0)
        note($sformatf("update latency of lane %0d not measured", k));
      else
        $display("FIGURE update_latency_lane%0d_cycles %0d", k, lane_update[k]);
    end
    if (board.window_cycles > 0)
      $display("throughput %0d output samples in %0d cycles, %0.4f samples per cycle",
               board.window_samples, board.window_cycles,
               real'(board.window_samples) / real'(board.window_cycles));

    if (board.window_cycles == 0 || board.window_samples < board.window_cycles)
      note($sformatf("%0d output samples in %0d cycles", board.window_samples, board.window_cycles));
    if (markers < ANTENNAS)
      note($sformatf("latency measured on %0d lanes", markers));
    if (update_loads < 2 * ANTENNAS)
      note($sformatf("update latency measured on %0d lane loads, fewer than two updates of every lane",
                     update_loads));
  endtask

  // MEMORY TEST
  int bist_started = 0;

  task automatic bist_pulse();
    bist_start = 1'b1;
    repeat (8) @(negedge clk);
    bist_start = 1'b0;
  endtask

  // Mode 0 starts the test, mode 1 watches that the pins keep their values, mode 2 waits for
  // bist_done and mode 3 waits for it with bist_fail expected high.
  task automatic bist(input int mode, input int cycles);
    logic done_before;
    logic fail_before;
    logic fail_expected;
    case (mode)
      0: begin
        bist_started = edge_count;
        bist_pulse();
      end
      1: begin
        done_before = bist_done;
        fail_before = bist_fail;
        repeat (cycles) begin
          @(negedge clk);
          if (bist_done !== done_before || bist_fail !== fail_before) begin
            note("the memory test ran although RUN or FILTER_EN was set");
            break;
          end
        end
      end
      default: begin
        fail_expected = mode == 3;
        while (bist_done !== 1'b1 && edge_count - bist_started < cycles)
          @(negedge clk);
        if (bist_done !== 1'b1)
          note($sformatf("bist_done not seen within %0d cycles", cycles));
        else
          $display("memory test done after %0d cycles", edge_count - bist_started);
        if (bist_fail !== fail_expected)
          note($sformatf("bist_fail %0d at the end of the memory test, expected %0d", bist_fail,
                         fail_expected));
      end
    endcase
  endtask

  // RANDOM START STATE
  // Random samples, valid and epochs, with random values written to every writable register.
  task automatic random_state(input int cycles, input int writes);
    int addresses [$];
    logic [31:0] data;
    int response;
    int waits;
    addresses = '{'h004, 'h00C, 'h010, 'h020, 'h180, 'h184, 'h188, 'h18C, 'h190, 'h194, 'h198,
                  'h19C};
    for (int k = 0; k < ANTENNAS; k++) begin
      addresses.push_back('h040 + 4 * k);
      addresses.push_back('h0C0 + 4 * k);
      addresses.push_back('h100 + 4 * k);
    end
    random_traffic = 1'b1;
    fork
      repeat (cycles) @(negedge clk);
      for (int i = 0; i < writes; i++) begin
        int addr;
        addr = addresses[$urandom_range(0, addresses.size() - 1)];
        data = $urandom();
        access(1'b1, addr, data, 2, TIMEOUT, data, response, waits);
        if (response != OKAY)
          note($sformatf("random write to %03x: %s", addr, master.response_name(response)));
      end
    join
    random_traffic = 1'b0;
  endtask

  // RESET SWEEP
  // The reset falls at a series of points over the whole handshake of one transfer. A read
  // that ends OKAY must carry the right data, and a write is never executed after the master
  // was told ERROR, nor twice.
  // first is the response that the first try must get, or -1 for either
  task automatic retry_access(input bit write, input int addr, input int data, input int first,
                              output logic [31:0] rdata, output int response);
    int tries;
    int waits;
    tries = 0;
    do begin
      if (tries > 0)
        @(negedge hclk);
      access(write, addr, data, 2, TIMEOUT, rdata, response, waits);
      tries++;
      if (tries == 1 && first >= 0 && response != first)
        note($sformatf("first access after the reset: %s, expected %s",
                       master.response_name(response), master.response_name(first)));
    end while (response == ERROR && tries < 200);
    if (response != OKAY)
      note($sformatf("access to %03x after a reset: %s", addr, master.response_name(response)));
  endtask

  task automatic sweep(input int which, input int kind, input int count);
    logic [31:0] data;
    logic [31:0] first_data;
    int response;
    int first_response;
    int waits;
    realtime started;
    realtime duration;
    realtime offset;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    int failures;
    failures = errors;
    board.stop(1'b1);
    retry_access(1'b1, SCRATCH, 0, -1, data, response);
    if (which == RESET_CLK)
      cut_outcomes(kind);
    started = $realtime;
    access(1'b1, SCRATCH, 1, 2, TIMEOUT, data, response, waits);
    duration = $realtime - started;
    for (int i = 0; i < count; i++) begin
      offset = 1.0 + i * (duration + 30.0) / count;
      a = 32'hA500_0000 + i;
      b = 32'h5A00_0000 + i;
      c = 32'h3C00_0000 + i;
      retry_access(1'b1, SCRATCH, a, -1, data, response);
      fork
        begin
          access(kind == 0, SCRATCH, b, 2, TIMEOUT, first_data, first_response, waits);
        end
        begin
          @(master.address_taken);
          #(offset);
          assert_resets(which);
          release_resets(which, reset_time + 160.0, 1'b1, -1);
        end
      join
      if (first_response == 3)
        note($sformatf("sweep %0d/%0d at %0.1f ns: transfer never ended", which, kind, offset));
      if (kind == 1 && first_response == OKAY && first_data !== a)
        note($sformatf("sweep %0d/%0d at %0.1f ns: read OKAY with %s, expected %s", which, kind,
                       offset, hex(first_data), hex(a)));

      // first access in the first cycle after the reset, refused until the ready flag returns
      retry_access(1'b0, SCRATCH, 0, which == RESET_AHB ? OKAY : ERROR, data, response);
      if (which & RESET_CLK) begin
        if (data !== 32'b0)
          note($sformatf("sweep %0d/%0d at %0.1f ns: %s read after rst_n, expected the reset value",
                         which, kind, offset, hex(data)));
      end else if (kind == 0 && first_response == OKAY) begin
        if (data !== b)
          note($sformatf("sweep %0d/%0d at %0.1f ns: write ended OKAY but %s read back", which, kind,
                         offset, hex(data)));
      end else if (data !== a && !(kind == 0 && data === b)) begin
        note($sformatf("sweep %0d/%0d at %0.1f ns: %s read back, expected %s", which, kind, offset,
                       hex(data), hex(a)));
      end

      // no stale request is executed later
      retry_access(1'b1, SCRATCH, c, -1, data, response);
      repeat (40) @(negedge clk);
      retry_access(1'b0, SCRATCH, 0, -1, data, response);
      if (data !== c)
        note($sformatf("sweep %0d/%0d at %0.1f ns: %s read back after writing %s", which, kind,
                       offset, hex(data), hex(c)));
    end
    $display("reset sweep %0d kind %0d: %0d points over %0.1f ns of handshake, %0d errors", which,
             kind, count, duration, errors - failures);
  endtask

  // RESET OUTCOME BY PHASE
  // Every trial starts at the same phase of the two clocks, so a transfer that follows a write
  // at once has a fixed length of W wait cycles and ends at edge E. With rst_n asserted before
  // edge E-3 the acknowledge has not risen, so the transfer must end with ERROR. After edge E-2
  // the acknowledge has reached the first synchronizer flop, so the transfer must end OKAY, a
  // read with its data. Within 3 ns of the address phase no request can have crossed.
  realtime clk_rise = 0;

  always @(posedge clk)
    clk_rise = $realtime;

  task automatic align_phase(input realtime target);
    realtime phase;
    for (int i = 0; i < 1000; i++) begin
      @(negedge hclk);
      phase = $realtime - clk_rise;
      if (phase > target - 0.0005 && phase < target + 0.0005)
        return;
    end
    note($sformatf("clock phase %0.3f ns never came back", target));
  endtask

  task automatic settle();
    logic [31:0] unused;
    int response;
    retry_access(1'b0, SCRATCH, 0, -1, unused, response);
    repeat (40) @(negedge clk);
  endtask

  // The second transfer's address goes out in the cycle in which the first one ends.
  task automatic cut_transfer(input int kind, input realtime offset, input logic [31:0] held,
                              output logic [31:0] rdata, output int response, output int waits);
    logic [31:0] unused;
    int write_response;
    int write_waits;
    master.transfer(1'b1, SCRATCH, held, 3'b010, 1'b1, TIMEOUT, unused, write_response,
                    write_waits);
    if (write_response != OKAY)
      note($sformatf("write before the cut: %s", master.response_name(write_response)));
    fork
      master.transfer(kind == 0, SCRATCH, ~held, 3'b010, 1'b1, TIMEOUT, rdata, response, waits);
      if (offset >= 0.0) begin
        @(master.address_taken);
        #(offset);
        assert_resets(RESET_CLK);
        release_resets(RESET_CLK, reset_time + 160.0, 1'b1, -1);
      end
    join
  endtask

  task automatic check_cut(input int kind, input realtime offset, input bit need_error,
                           input bit need_okay, input logic [31:0] held, input logic [31:0] rdata,
                           input int response);
    string name;
    name = kind == 0 ? "write" : "read";
    name = offset < 0.0 ? {name, " without a reset"} :
           $sformatf("%s cut by rst_n %0.2f ns after its address phase", name, offset);
    if (need_error && response != ERROR)
      note($sformatf("%s: %s, expected ERROR", name, master.response_name(response)));
    if (need_okay && response != OKAY)
      note($sformatf("%s: %s, expected OKAY", name, master.response_name(response)));
    if (kind == 1 && response == OKAY && rdata !== held)
      note($sformatf("%s gave %s, expected %s", name, hex(rdata), hex(held)));
  endtask

  task automatic cut_outcomes(input int kind);
    realtime target;
    realtime offset;
    realtime nominal;
    logic [31:0] held;
    logic [31:0] rdata;
    int response;
    int waits;
    int length;
    int failures;
    failures = errors;
    @(negedge hclk);
    target = $realtime - clk_rise;
    align_phase(target);
    cut_transfer(kind, -1.0, 32'h0F0F_0000, rdata, response, length);
    check_cut(kind, -1.0, 1'b0, 1'b1, 32'h0F0F_0000, rdata, response);
    settle();
    for (int j = 0; j < 2 * length; j++) begin
      offset = 1.01 + 10.0 * j;
      held = 32'h0F0F_0100 + j;
      align_phase(target);
      cut_transfer(kind, offset, held, rdata, response, waits);
      check_cut(kind, offset, offset < 20.0 * (length - 3) || offset < 3.0,
                offset > 20.0 * (length - 2), held, rdata, response);
      settle();
    end

    // At twice the clk period the acknowledge of the first write is still high when the second
    // transfer is taken, and the second transfer must wait for it to fall.
    nominal = period_ns;
    period_ns = 2.0 * nominal;
    repeat (4) @(negedge clk);
    for (int j = 0; j < 4; j++) begin
      offset = 1.01 + 0.5 * j;
      held = 32'h0F0F_0200 + j;
      @(negedge hclk);
      cut_transfer(kind, offset, held, rdata, response, waits);
      check_cut(kind, offset, 1'b1, 1'b0, held, rdata, response);
      settle();
    end
    @(negedge hclk);
    cut_transfer(kind, -1.0, 32'h0F0F_0300, rdata, response, waits);
    check_cut(kind, -1.0, 1'b0, 1'b1, 32'h0F0F_0300, rdata, response);
    settle();
    period_ns = nominal;
    repeat (4) @(negedge clk);
    $display("reset cut kind %0d: %0d wait cycles, %0d cuts, %0d errors", kind, length,
             2 * length + 4, errors - failures);
  endtask

  // RAW RESET IN TEST MODE
  // The same rst_n pulse and TIMEBASE read are repeated from the same phase of the two clocks,
  // first through the synchronizer and then with test_mode high. Without the synchronizer's
  // two edges the time base must read exactly 2 more.
  task automatic reset_path();
    realtime target;
    logic [31:0] stamp [2];
    int response;
    int waits;
    @(negedge hclk);
    target = $realtime - clk_rise;
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = mode[0];
      align_phase(target);
      assert_resets(RESET_CLK);
      release_resets(RESET_CLK, reset_time + 160.0, 1'b0, -1);
      repeat (60) @(negedge hclk);
      master.transfer(1'b0, 12'h014, 0, 3'b010, 1'b1, TIMEOUT, stamp[mode], response, waits);
      if (response != OKAY)
        note($sformatf("TIMEBASE read after rst_n with test_mode %0d: %s", mode,
                       master.response_name(response)));
    end
    test_mode = 1'b0;
    $display("TIMEBASE after rst_n: %0d through the synchronizer, %0d with test_mode high",
             stamp[0], stamp[1]);
    if (stamp[1] - stamp[0] !== 32'd2)
      note($sformatf("TIMEBASE with test_mode high is %0d ahead, expected 2",
                     int'(stamp[1] - stamp[0])));
  endtask

  // SHORT RESETS IN TEST MODE
  // With test_mode high rst_n reaches every clk flop directly, so a pulse that ends before the
  // next clk edge resets the bridge without any edge through its request synchronizer. The
  // pulse is far below the minimum reset and falls in each clk cycle of a write in turn. Once
  // the slave has raised the request (one hclk cycle after the address phase), the write must
  // not be executed after the pulse, and nothing may be executed again after the transfer has
  // ended, so the register reads its reset value. A request raised after the pulse may still
  // be executed, whatever the response, because the short low of the ready flag can reach the
  // slave after the write.
  task automatic short_resets(input int count);
    logic [31:0] data;
    logic [31:0] written;
    int response;
    int write_response;
    int waits;
    int failures;
    realtime address_time;
    realtime pulse_time;
    failures = errors;
    board.stop(1'b1);
    test_mode = 1'b1;
    for (int i = 0; i < count; i++) begin
      written = 32'h9600_0000 + i;
      retry_access(1'b1, SCRATCH, 32'hC300_0000 + i, -1, data, response);
      fork
        access(1'b1, SCRATCH, written, 2, TIMEOUT, data, write_response, waits);
        begin
          @(master.address_taken);
          address_time = $realtime;
          repeat (i + 1) @(posedge clk);
          #(0.2 * period_ns);
          pulse_time = $realtime;
          rst_n = 1'b0;
          #(0.2 * period_ns);
          rst_n = 1'b1;
        end
      join
      if (write_response == 3)
        note($sformatf("write with rst_n pulsed in its cycle %0d never ended", i));

      // read back once both the write and the pulse are over
      retry_access(1'b0, SCRATCH, 0, -1, data, response);
      if (data !== 32'b0 && !(data === written && pulse_time < address_time + 20.0))
        note($sformatf("rst_n pulsed in cycle %0d of a write (%s): %s read back, expected the reset value",
                       i, master.response_name(write_response), hex(data)));
    end
    test_mode = 1'b0;
    $display("short rst_n pulses in test mode: %0d points over a write, %0d errors", count,
             errors - failures);
  endtask

  // With test_mode high this resets every clk flop without a clk edge in the pulse.
  task automatic short_pulse();
    @(posedge clk);
    #(0.2 * period_ns);
    rst_n = 1'b0;
    #(0.2 * period_ns);
    rst_n = 1'b1;
  endtask

  // SEQUENCER
  task automatic do_reset(inout int record);
    int which;
    int flags;
    int companion;
    realtime length;
    realtime offset;
    which = word(record, 2);
    length = word(record, 3) / 1000.0;
    flags = word(record, 4);
    offset = word(record, 5) / 1000.0;
    wait_cycle(word(record, 1));
    record++;
    if (flags & RESET_OVERLAP) begin
      companion = record;
      record++;
      if (flags & RESET_RANDOM_OFFSET) begin
        offset = 1.0 + $urandom_range(0, 150000) / 1000.0;
        $display("reset %0d falls %0.3f ns into the transfer", which, offset);
      end
      fork
        execute(companion);
        begin
          @(master.address_taken);
          #(offset);
          assert_resets(which);
        end
      join
    end else begin
      if ($realtime > 0)
        @(negedge clk);
      assert_resets(which);
    end
    if (flags & RESET_HOLD)
      return;
    release_resets(which, reset_time + length, 1'b0, segment_after(record, which));
    if (which & RESET_CLK)
      record++;
  endtask

  function automatic int segment_after(input int record, input int which);
    if (!(which & RESET_CLK))
      return -1;
    if (word(record, 0) != SEG) begin
      $display("ERROR: record %0d: a segment must follow a reset of clk", record);
      $display("BENCH FAIL");
      $finish;
    end
    return record;
  endfunction

  task automatic run_schedule();
    int record;
    int tag;
    record = 0;
    forever begin
      tag = word(record, 0);
      case (tag)
        RESET: do_reset(record);
        RELEASE: begin
          record++;
          release_resets(word(record - 1, 2), $realtime, 1'b0,
                         segment_after(record, word(record - 1, 2)));
          if (word(record - 1, 2) & RESET_CLK)
            record++;
        end
        SEG: begin
          @(negedge clk);
          start_segment(record, edge_count + 1 + FIRST_SAMPLE_EDGE);
          record++;
        end
        SEG_END: begin
          wait_cycle(word(record, 1));
          stimulus_on = 1'b0;
          board.stop(word(record, 2) != 0);
          record++;
        end
        END: begin
          wait_cycle(word(record, 1));
          return;
        end
        default: begin
          wait_cycle(word(record, 1));
          case (tag)
            BIST: bist(word(record, 2), word(record, 3));
            PINS: begin
              if (bist_done !== word(record, 2) || bist_fail !== word(record, 3))
                note($sformatf("bist_done %0d bist_fail %0d, expected %0d %0d", bist_done, bist_fail,
                               word(record, 2), word(record, 3)));
            end
            TEST_MODE: test_mode = word(record, 2) & 1;
            EXPECT_ZERO: expect_zero(word(record, 2), word(record, 3));
            COUNT_VALID: count_valid(word(record, 2), word(record, 3), word(record, 4));
            VALID_RULE: valid_rule(word(record, 2), word(record, 3), word(record, 4));
            MARKER: marker(word(record, 2), word(record, 3), word(record, 4));
            UPDATE_STAMPS: update_stamps(word(record, 2), word(record, 3));
            PHASE: phase_check(word(record, 2), word(record, 3));
            RANGE: range_check(word(record, 2), word(record, 3), word(record, 4));
            WINDOW: begin
              board.window_first = word(record, 2);
              board.window_last = word(record, 3);
            end
            FIGURES: figures();
            RANDOM_STATE: random_state(word(record, 2), word(record, 3));
            SWEEP: sweep(word(record, 2), word(record, 3), word(record, 4));
            RESET_PATH: reset_path();
            SHORT_RESETS: short_resets(word(record, 2));
            PULSE: short_pulse();
            SRAM_FAULT: begin
`ifdef TB_FAULTS
              fault_sram = word(record, 2);
              fault_address = word(record, 3);
              fault_bit = word(record, 4);
              fault_value = word(record, 5) & 1;
`else
              note("an SRAM fault needs the bench built with TB_FAULTS");
`endif
            end
            default: execute(record);
          endcase
          record++;
        end
      endcase
    end
  endtask

  // END OF RUN
  realtime watchdog_limit = 0;

  task automatic finish_run();
    int total;
    total = errors + master.errors + board.errors;
    $display("%s: %0d outputs compared, %0d errors", test_name, board.compared, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int find_end();
    for (int record = 0; record < SCHEDULE_WORDS / 8; record++)
      if (word(record, 0) == END)
        return record;
    return -1;
  endfunction

  initial begin
    int end_record;
    realtime limit;
    rst_n = 1'b0;
    hresetn = 1'b0;
    bist_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ch_sample = '0;
    ch_valid = 1'b0;
    ch_epoch = 1'b0;
    for (int i = 0; i < 64; i++)
      slot[i] = '0;
    for (int i = 0; i < 8; i++)
      either_new[i] = 1'b0;
    for (int i = 0; i < HISTORY; i++)
      valid_history[i] = 1'b0;
    for (int k = 0; k < ANTENNAS; k++) begin
      lane_latency[k] = -1;
      lane_update[k] = -1;
    end
    clear_lanes();
    for (int i = 0; i < SCHEDULE_WORDS; i++)
      schedule[i] = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $readmemh({DATA, "tone_table.hex"}, tone_table);
    $readmemh({DATA, test_name, ".hex"}, schedule);
    board.run_name = test_name;
    board.generator_options = GENERATOR_OPTIONS;
    board.load({DATA, test_name, "_expect.hex"});
    end_record = find_end();
    if (end_record < 0) begin
      $display("ERROR: no schedule for test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (word(end_record, 4) != ANTENNAS) begin
      $display("ERROR: the schedule of %s is for %0d lanes, the bench for %0d", test_name,
               word(end_record, 4), ANTENNAS);
      $display("BENCH FAIL");
      $finish;
    end
    limit = word(end_record, 2) * period_ns + word(end_record, 3) * 1000.0;
    if ($value$plusargs("watchdog_ns=%f", limit))
      $display("%s: watchdog set by plusarg", test_name);
    $display("%s: clk %0.3f ns, seed %0d, watchdog at %0.0f ns", test_name, period_ns, seed, limit);

    watchdog_limit = limit;
    run_schedule();
    finish_run();
  end

  // WATCHDOG
  initial begin
    wait (watchdog_limit > 0);
    #(watchdog_limit);
    note("watchdog: the run did not finish");
    finish_run();
  end

endmodule
