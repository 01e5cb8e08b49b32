// Register file, shadows, time base and timestamps of the combining core.
module control_regs #(
  parameter int ANTENNAS = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     bus_req,
  input  logic                     bus_write,
  input  logic [11:2]              bus_addr,
  input  logic [31:0]              bus_wdata,
  output logic                     bus_ack,
  output logic [31:0]              bus_rdata,

  input  logic                     epoch_q,

  output logic                     run,
  output logic                     filter_en,
  output logic                     filter_init_req,
  output logic [4:0]               dump_log2,
  output logic [2:0]               ref_shift,

  output logic [ANTENNAS-1:0]      enable_active,
  output logic [ANTENNAS*8-1:0]    delay_active,
  output logic [ANTENNAS*32-1:0]   nco_rate_init,
  output logic [ANTENNAS*32-1:0]   nco_phase_init,
  output logic                     cfg_apply,

  output logic [31:0]              q_doppler,
  output logic [31:0]              q_rate,
  output logic [31:0]              q_phase,
  output logic [31:0]              r_phase,
  output logic [31:0]              r_doppler,
  output logic [31:0]              p0_doppler,
  output logic [31:0]              p0_rate,
  output logic [31:0]              p0_phase,

  output logic                     dump,
  output logic [31:0]              timebase,

  input  logic [ANTENNAS*40-1:0]   corr_dump_i,
  input  logic [ANTENNAS*40-1:0]   corr_dump_q,
  input  logic [39:0]              sum_dump_i,
  input  logic [39:0]              sum_dump_q,
  input  logic [ANTENNAS*32-1:0]   nco_rate_active,

  input  logic                     update_busy,
  input  logic                     init_busy,
  input  logic [31:0]              update_count,
  input  logic [ANTENNAS:0]        meas_mask,
  output logic [3:0]               state_sel,
  input  logic [31:0]              state_data,

  output logic                     cov_req,
  output logic [6:0]               cov_addr,
  input  logic                     cov_ack,
  input  logic [31:0]              cov_data,

  input  logic                     nco_load,
  input  logic [ANTENNAS-1:0]      nco_load_mask,

  input  logic                     bist_busy,
  input  logic                     bist_done,
  input  logic                     bist_fail,
  input  logic [ANTENNAS/2:0]      sram_fail,
  input  logic                     bist_restart
);

  localparam int PAIRS = ANTENNAS / 2;
  localparam logic [31:0] ID_VALUE = 32'h4343_0100 + 32'(ANTENNAS);
  localparam logic [4:0] DUMP_LOG2_MIN = 5'd14;
  localparam logic [4:0] DUMP_LOG2_MAX = 5'd21;

  // ADDRESS DECODE
  // The AHB slave passes only legal transfers, so only the groups are decoded.
  logic [5:0]  group;
  logic [3:0]  word;
  logic [3:0]  corr_lane;
  logic [1:0]  part;
  logic        lane_valid;
  logic        corr_lane_valid;
  logic        state_access;
  logic        cov_access;

  assign group = bus_addr[11:6];
  assign word = bus_addr[5:2];
  assign corr_lane = bus_addr[7:4];
  assign part = bus_addr[3:2];
  assign lane_valid = 32'(word) < ANTENNAS;
  assign corr_lane_valid = 32'(corr_lane) < ANTENNAS;
  assign state_access = group == 6'h07;
  assign cov_access = bus_addr[11:10] == 2'b01;

  assign state_sel = word;
  assign cov_addr = bus_addr[8:2];

  // REGISTERS
  logic                     commit_pending;
  logic                     init_pending;
  logic                     init_needed;
  logic                     init_busy_q;
  logic [ANTENNAS-1:0]      enable_shadow;
  logic [7:0]               delay_shadow [ANTENNAS];
  logic [31:0]              nco_rate_shadow [ANTENNAS];
  logic [31:0]              nco_phase_shadow [ANTENNAS];
  logic [31:0]              noise [8];
  logic [31:0]              dump_stamp;
  logic [31:0]              load_stamp [ANTENNAS];

  assign q_doppler = noise[0];
  assign q_rate = noise[1];
  assign q_phase = noise[2];
  assign r_phase = noise[3];
  assign r_doppler = noise[4];
  assign p0_doppler = noise[5];
  assign p0_rate = noise[6];
  assign p0_phase = noise[7];

  // The datapath loads these at cfg_apply, so no separate active copy is kept.
  always_comb begin
    for (int lane = 0; lane < ANTENNAS; lane++) begin
      nco_rate_init[lane*32 +: 32] = nco_rate_shadow[lane];
      nco_phase_init[lane*32 +: 32] = nco_phase_shadow[lane];
    end
  end

  // TRANSFER CONTROL
  // A write never lands on the edge where an epoch applies the shadows. It
  // waits one cycle, so each write is either wholly before the copy or after.
  logic active;
  logic apply;
  logic write_now;
  logic read_now;
  logic [31:0] read_value;

  assign apply = epoch_q && commit_pending;
  assign write_now = active && bus_write && !apply;

  always_comb begin
    read_now = 1'b0;
    if (active && !bus_write) begin
      if (state_access) begin
        read_now = !update_busy && !init_busy;
      end else if (cov_access) begin
        read_now = cov_ack;
      end else begin
        read_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      bus_ack <= 1'b0;
      bus_rdata <= '0;
      cov_req <= 1'b0;
    end else begin
      bus_ack <= write_now || read_now;
      cov_req <= bus_req && !bus_write && cov_access;
      if (bus_req) begin
        active <= 1'b1;
      end else if (write_now || read_now) begin
        active <= 1'b0;
      end
      if (write_now) begin
        bus_rdata <= '0;
      end else if (read_now) begin
        bus_rdata <= read_value;
      end
    end
  end

  // WRITES AND EPOCH SWITCH
  logic [4:0] dump_log2_written;

  always_comb begin
    dump_log2_written = bus_wdata[4:0];
    if (bus_wdata[4:0] < DUMP_LOG2_MIN) begin
      dump_log2_written = DUMP_LOG2_MIN;
    end else if (bus_wdata[4:0] > DUMP_LOG2_MAX) begin
      dump_log2_written = DUMP_LOG2_MAX;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      filter_en <= 1'b0;
      commit_pending <= 1'b0;
      filter_init_req <= 1'b0;
      init_pending <= 1'b0;
      dump_log2 <= DUMP_LOG2_MIN;
      ref_shift <= '0;
      enable_shadow <= '0;
      enable_active <= '0;
      delay_active <= '0;
      cfg_apply <= 1'b0;
      for (int lane = 0; lane < ANTENNAS; lane++) begin
        delay_shadow[lane] <= '0;
        nco_rate_shadow[lane] <= '0;
        nco_phase_shadow[lane] <= '0;
      end
      for (int index = 0; index < 8; index++) begin
        noise[index] <= '0;
      end
    end else begin
      filter_init_req <= 1'b0;
      cfg_apply <= apply;

      if (apply) begin
        enable_active <= enable_shadow;
        for (int lane = 0; lane < ANTENNAS; lane++) begin
          delay_active[lane*8 +: 8] <= delay_shadow[lane];
        end
        commit_pending <= 1'b0;
      end

      if (init_busy) begin
        init_pending <= 1'b0;
      end

      if (write_now) begin
        case (group)
          6'h00: begin
            case (word)
              4'h1: begin
                run <= bus_wdata[0];
                filter_en <= bus_wdata[1];
                if (bus_wdata[2]) begin
                  commit_pending <= 1'b1;
                end
                if (bus_wdata[3]) begin
                  filter_init_req <= 1'b1;
                  init_pending <= 1'b1;
                end
              end
              4'h3: dump_log2 <= dump_log2_written;
              4'h4: ref_shift <= bus_wdata[2:0];
              4'h8: enable_shadow <= bus_wdata[ANTENNAS-1:0];
              default: ;
            endcase
          end
          6'h01: if (lane_valid) delay_shadow[word] <= bus_wdata[7:0];
          6'h03: if (lane_valid) nco_rate_shadow[word] <= bus_wdata;
          6'h04: if (lane_valid) nco_phase_shadow[word] <= bus_wdata;
          6'h06: if (!word[3]) noise[word[2:0]] <= bus_wdata;
          default: ;
        endcase
      end
    end
  end

  // INIT STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy_q <= 1'b0;
      init_needed <= 1'b1;
    end else begin
      init_busy_q <= init_busy;
      if (bist_restart) begin
        init_needed <= 1'b1;
      end else if (init_busy_q && !init_busy) begin
        init_needed <= 1'b0;
      end
    end
  end

  // TIME BASE
  // Starts at all ones, so it reads 0 after the first edge out of reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timebase <= '1;
    end else begin
      timebase <= timebase + 32'd1;
    end
  end

  // DUMP TIMER
  // The first dump follows the first epoch seen with RUN set, on the same
  // edge as an epoch switch. A new DUMP_LOG2 takes effect at the next dump.
  logic        dump_started;
  logic [20:0] dump_count;
  logic [20:0] interval_minus_one;

  assign interval_minus_one = 21'((22'd1 << dump_log2) - 22'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump <= 1'b0;
      dump_started <= 1'b0;
      dump_count <= '0;
    end else begin
      dump <= 1'b0;
      if (!run) begin
        dump_started <= 1'b0;
      end else if (!dump_started) begin
        if (epoch_q) begin
          dump <= 1'b1;
          dump_started <= 1'b1;
          dump_count <= interval_minus_one;
        end
      end else if (dump_count == '0) begin
        dump <= 1'b1;
        dump_count <= interval_minus_one;
      end else begin
        dump_count <= dump_count - 21'd1;
      end
    end
  end

  // TIMESTAMPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_stamp <= '0;
      for (int lane = 0; lane < ANTENNAS; lane++) begin
        load_stamp[lane] <= '0;
      end
    end else begin
      if (dump) begin
        dump_stamp <= timebase;
      end
      for (int lane = 0; lane < ANTENNAS; lane++) begin
        if (nco_load && nco_load_mask[lane]) begin
          load_stamp[lane] <= timebase;
        end
      end
    end
  end

  // READBACK
  logic [31:0] status;
  logic [39:0] corr_selected;
  logic [39:0] sum_selected;
  logic [39:0] dump_selected;

  always_comb begin
    status = '0;
    status[0] = update_busy;
    status[1] = bist_busy;
    status[2] = bist_done;
    status[3] = bist_fail;
    status[4] = commit_pending;
    status[5] = init_busy;
    status[6] = init_needed;
    status[16 +: PAIRS + 1] = sram_fail;
  end

  always_comb begin
    corr_selected = '0;
    if (corr_lane_valid) begin
      corr_selected = part[1] ? corr_dump_q[corr_lane*40 +: 40] : corr_dump_i[corr_lane*40 +: 40];
    end
    sum_selected = part[1] ? sum_dump_q : sum_dump_i;
    dump_selected = (group == 6'h0C) ? sum_selected : corr_selected;
  end

  always_comb begin
    read_value = '0;
    case (group)
      6'h00: begin
        case (word)
          4'h0: read_value = ID_VALUE;
          4'h1: read_value = {28'd0, init_pending || init_busy, commit_pending, filter_en, run};
          4'h2: read_value = status;
          4'h3: read_value = {27'd0, dump_log2};
          4'h4: read_value = {29'd0, ref_shift};
          4'h5: read_value = timebase;
          4'h6: read_value = update_count;
          4'h7: read_value = dump_stamp;
          4'h8: read_value[ANTENNAS-1:0] = enable_shadow;
          4'h9: read_value[ANTENNAS-1:0] = enable_active;
          4'hA: read_value[ANTENNAS:0] = meas_mask;
          default: ;
        endcase
      end
      6'h01: if (lane_valid) read_value[7:0] = delay_shadow[word];
      6'h02: if (lane_valid) read_value[7:0] = delay_active[word*8 +: 8];
      6'h03: if (lane_valid) read_value = nco_rate_shadow[word];
      6'h04: if (lane_valid) read_value = nco_phase_shadow[word];
      6'h05: if (lane_valid) read_value = load_stamp[word];
      6'h06: if (!word[3]) read_value = noise[word[2:0]];
      6'h07: read_value = state_data;
      6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C: begin
        read_value = part[0] ? {{24{dump_selected[39]}}, dump_selected[39:32]} : dump_selected[31:0];
      end
      6'h0D: if (lane_valid) read_value = nco_rate_active[word*32 +: 32];
      default: begin
        if (cov_access) begin
          read_value = cov_data;
        end
      end
    endcase
  end

endmodule
