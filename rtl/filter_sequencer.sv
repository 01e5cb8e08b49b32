// Static microcode sequencer of the Kalman update and the covariance initialization.
module filter_sequencer #(
  parameter int ANTENNAS = 12
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start_update,
  input  logic [ANTENNAS-1:0] start_mask,
  input  logic                start_doppler,
  input  logic                start_init,

  // SRAM port, one cycle before the pins
  output logic                read_en,
  output logic [6:0]          read_address,
  output logic                load_en,          // copy the word into the column buffer
  output logic [3:0]          load_index,
  output logic                init_write,
  output logic [6:0]          init_address,
  output logic [1:0]          init_kind,        // 0 zero, 1 P0_DOPPLER, 2 P0_RATE, 3 P0_PHASE
  output logic                init_last,

  // FMA and side units, one cycle before issue
  output logic                fma_en,
  output logic [3:0]          fma_code,
  output logic [3:0]          fma_row,
  output logic [3:0]          fma_column,
  output logic [6:0]          fma_address,
  output logic                cordic_start,
  output logic                cordic_sum,
  output logic [3:0]          cordic_lane,
  output logic                convert_en,
  output logic                convert_rate,
  output logic [3:0]          convert_lane,
  output logic                correct
);

  localparam int STATES = ANTENNAS + 2;
  localparam int WORDS = STATES * (STATES + 1) / 2;
  localparam int PREDICT_LAST = 5 * STATES + 7;
  localparam int GAIN_FIRST = 37;
  localparam int STREAM = GAIN_FIRST + STATES - 2;
  localparam int MEASURE_LAST = STREAM + 2 * WORDS + 7;

  // FMA operations, decoded in the engine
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

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    PREDICT,
    MEASURE,
    STAGE
  } phase_t;

  // upper-triangle word of row i, column i
  function automatic logic [6:0] row_start(input logic [3:0] row);
    return 7'(int'(row) * STATES - (int'(row) * (int'(row) - 1)) / 2);
  endfunction

  function automatic logic [6:0] word(input logic [3:0] row, input logic [3:0] column);
    logic [6:0] result;
    if (row <= column) begin
      result = row_start(row) + 7'(column - row);
    end else begin
      result = row_start(column) + 7'(row - column);
    end
    return result;
  endfunction

  function automatic logic [3:0] lowest(input logic [ANTENNAS-1:0] lanes);
    logic [3:0] result;
    result = '0;
    for (int lane = ANTENNAS - 1; lane >= 0; lane--) begin
      if (lanes[lane]) begin
        result = 4'(lane);
      end
    end
    return result;
  endfunction

  // CONTROL STATE
  phase_t              phase;
  logic [8:0]          count;
  logic [ANTENNAS-1:0] pending;          // lanes still to measure
  logic                doppler_pending;
  logic [3:0]          measured;         // state index of the running measurement
  logic [ANTENNAS-1:0] stage_pending;    // lanes still to convert
  logic [2:0]          tail;
  logic [3:0]          row;              // row-major walk for the covariance stream and init
  logic [3:0]          column;
  logic [6:0]          element;
  logic [3:0]          walk;             // next row of a column read
  logic [6:0]          read_slot;        // stream reads issued in this phase
  logic [5:0]          write_slot;       // prediction results issued

  logic                phase_last;
  logic                more;
  logic [3:0]          next_lane;
  logic [ANTENNAS-1:0] next_lane_bit;

  assign more = (pending != '0) || doppler_pending;
  assign next_lane = lowest(pending);
  assign next_lane_bit = ANTENNAS'(1) << next_lane;

  // SCHEDULE POSITIONS
  // Addresses come from their own counters, so no address waits for a
  // subtraction from the cycle count.
  logic [8:0] state_slot;
  logic       column_read;
  logic       predict_read;
  logic       predict_fma;
  logic       stream_read;
  logic       stream_fma;
  logic       state_update;
  logic [3:0] walk_next;
  logic [3:0] diagonal_row;
  logic [3:0] predict_diagonal_row;

  assign state_slot = (count - 9'(STREAM + 3)) >> 1;

  assign column_read = (count < 9'(STATES)) && ((phase == PREDICT) || ((phase == MEASURE) && (count != '0)));
  assign predict_read = (count >= 9'(STATES)) && (count[0] == 1'(STATES)) && (read_slot < 7'(2 * STATES - 2));
  assign predict_fma = (count >= 9'(STATES + 2)) && (count[0] == 1'(STATES)) && (write_slot < 6'(2 * STATES));
  assign stream_read = (count >= 9'(STREAM)) && (count[0] == 1'(STREAM)) && (read_slot < 7'(WORDS));
  assign stream_fma = (count >= 9'(STREAM + 2)) && (count[0] == 1'(STREAM)) && (element < 7'(WORDS));
  assign state_update = (count >= 9'(STREAM + 3)) && (count[0] != 1'(STREAM)) && (state_slot < 9'(STATES));

  // Column reads take the diagonal word first, then every other row in order.
  assign walk_next = ((walk + 4'd1) == measured) ? (walk + 4'd2) : (walk + 4'd1);
  assign diagonal_row = 4'(read_slot - 7'(STATES - 2));
  assign predict_diagonal_row = 4'(write_slot - 6'(STATES - 2));

  always_comb begin
    case (phase)
      INIT: phase_last = (count == 9'(WORDS - 1));
      PREDICT: phase_last = (count == 9'(PREDICT_LAST));
      MEASURE: phase_last = (count == 9'(MEASURE_LAST));
      STAGE: phase_last = (count != '0) && (stage_pending == '0) && (tail == 3'd4);
      default: phase_last = 1'b0;
    endcase
  end

  // PHASES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
      pending <= '0;
      doppler_pending <= 1'b0;
      measured <= '0;
      stage_pending <= '0;
      tail <= '0;
      row <= '0;
      column <= '0;
      element <= '0;
      walk <= '0;
      read_slot <= '0;
      write_slot <= '0;
    end else begin
      count <= count + 9'd1;

      // row-major walk
      if ((phase == INIT) || ((phase == MEASURE) && stream_fma)) begin
        element <= element + 7'd1;
        if (column == 4'(STATES - 1)) begin
          row <= row + 4'd1;
          column <= row + 4'd1;
        end else begin
          column <= column + 4'd1;
        end
      end

      if (column_read) begin
        walk <= (phase == PREDICT) ? (walk + 4'd1) : walk_next;
      end
      if (((phase == PREDICT) && predict_read) || ((phase == MEASURE) && stream_read)) begin
        read_slot <= read_slot + 7'd1;
      end
      if ((phase == PREDICT) && predict_fma) begin
        write_slot <= write_slot + 6'd1;
      end

      if ((phase == STAGE) && (count != '0)) begin
        if (stage_pending != '0) begin
          stage_pending <= stage_pending & ~(ANTENNAS'(1) << lowest(stage_pending));
        end else begin
          tail <= tail + 3'd1;
        end
      end

      case (phase)
        IDLE: begin
          count <= '0;
          row <= '0;
          column <= '0;
          element <= '0;
          walk <= '0;
          read_slot <= '0;
          write_slot <= '0;
          if (start_init) begin
            phase <= INIT;
          end else if (start_update) begin
            phase <= PREDICT;
            pending <= start_mask;
            doppler_pending <= start_doppler;
            stage_pending <= start_mask;
          end
        end
        INIT: begin
          if (phase_last) begin
            phase <= IDLE;
          end
        end
        PREDICT, MEASURE: begin
          if (phase_last) begin
            count <= '0;
            row <= '0;
            column <= '0;
            element <= '0;
            read_slot <= '0;
            if (more) begin
              phase <= MEASURE;
              if (pending != '0) begin
                measured <= 4'd2 + next_lane;
                pending <= pending & ~next_lane_bit;
                walk <= '0;
              end else begin
                measured <= '0;
                doppler_pending <= 1'b0;
                walk <= 4'd1;
              end
            end else begin
              phase <= STAGE;
              tail <= '0;
            end
          end
        end
        STAGE: begin
          if (phase_last) begin
            phase <= IDLE;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // MICROCODE
  logic       next_read_en;
  logic [6:0] next_read_address;
  logic       next_load_en;
  logic [3:0] next_load_index;
  logic       next_fma_en;
  logic [3:0] next_fma_code;
  logic [3:0] next_fma_row;
  logic [3:0] next_fma_column;
  logic [6:0] next_fma_address;
  logic       next_cordic_start;
  logic       next_cordic_sum;
  logic [3:0] next_cordic_lane;
  logic       next_convert_en;
  logic       next_convert_rate;
  logic [3:0] next_convert_lane;

  always_comb begin
    next_read_en = 1'b0;
    next_read_address = '0;
    next_load_en = 1'b0;
    next_load_index = '0;
    next_fma_en = 1'b0;
    next_fma_code = '0;
    next_fma_row = '0;
    next_fma_column = '0;
    next_fma_address = '0;
    next_cordic_start = 1'b0;
    next_cordic_sum = 1'b0;
    next_cordic_lane = next_lane;
    next_convert_en = 1'b0;
    next_convert_rate = 1'b0;
    next_convert_lane = lowest(stage_pending);

    case (phase)
      PREDICT: begin
        // first CORDIC job
        if (count == '0) begin
          next_cordic_start = 1'b1;
          next_cordic_sum = (pending == '0);
        end

        // P01 and row 1 into the column buffer
        if (column_read) begin
          next_read_en = 1'b1;
          next_load_en = 1'b1;
          next_load_index = walk;
          next_read_address = (walk == '0) ? 7'd1 : 7'(STATES - 1) + 7'(walk);
        end

        // row 0, then the phase diagonal
        if (predict_read) begin
          next_read_en = 1'b1;
          next_read_address = (read_slot < 7'(STATES)) ? read_slot : row_start(diagonal_row);
        end

        if (count == 9'(STATES + 3)) begin
          next_fma_en = 1'b1;
          next_fma_code = OP_DOPPLER_PREDICT;
        end
        if (count == 9'(STATES + 9)) begin
          next_fma_en = 1'b1;
          next_fma_code = OP_CROSS;
        end
        if (predict_fma) begin
          next_fma_en = 1'b1;
          next_fma_column = 4'd1;
          if (write_slot == '0) begin
            next_fma_code = OP_DOPPLER_NOISE;
          end else if (write_slot < 6'(STATES)) begin
            next_fma_code = OP_ROW;
            next_fma_column = write_slot[3:0];
            next_fma_address = 7'(write_slot);
          end else if (write_slot < 6'(2 * STATES - 2)) begin
            next_fma_code = OP_PHASE_NOISE;
            next_fma_address = row_start(predict_diagonal_row);
          end else if (write_slot == 6'(2 * STATES - 2)) begin
            next_fma_code = OP_RATE_NOISE;
            next_fma_address = 7'(STATES);
          end else begin
            next_fma_code = OP_DOPPLER_VARIANCE;
            next_fma_address = '0;
          end
        end
      end

      MEASURE: begin
        // column of the measured state, diagonal first
        if (count == '0) begin
          next_read_en = 1'b1;
          next_load_en = 1'b1;
          next_load_index = measured;
          next_read_address = row_start(measured);
          next_fma_en = 1'b1;
          next_fma_code = OP_PREDICTED;
          next_fma_row = measured;
          next_fma_column = measured;
        end
        if (column_read) begin
          next_read_en = 1'b1;
          next_load_en = 1'b1;
          next_load_index = walk;
          next_read_address = word(walk, measured);
        end

        // innovation and reciprocal
        case (count)
          9'd2: begin
            next_fma_en = 1'b1;
            next_fma_code = OP_VARIANCE;
            next_fma_row = measured;
          end
          9'd7: begin
            next_fma_en = 1'b1;
            next_fma_code = OP_INNOVATION;
          end
          9'd9, 9'd23: begin
            next_fma_en = 1'b1;
            next_fma_code = OP_ERROR;
          end
          9'd16, 9'd30: begin
            next_fma_en = 1'b1;
            next_fma_code = OP_RECIPROCAL;
          end
          default: ;
        endcase

        // next CORDIC job
        if ((count == 9'd8) && (measured != '0)) begin
          next_cordic_start = 1'b1;
          next_cordic_sum = (pending == '0);
        end

        // gains
        if ((count >= 9'(GAIN_FIRST)) && (count < 9'(GAIN_FIRST + STATES))) begin
          next_fma_en = 1'b1;
          next_fma_code = OP_GAIN;
          next_fma_row = 4'(count - 9'(GAIN_FIRST));
          next_fma_column = 4'(count - 9'(GAIN_FIRST));
        end

        // covariance read-modify-write in word order
        if (stream_read) begin
          next_read_en = 1'b1;
          next_read_address = read_slot;
        end
        if (stream_fma) begin
          next_fma_en = 1'b1;
          next_fma_code = OP_COVARIANCE;
          next_fma_row = row;
          next_fma_column = column;
          next_fma_address = element;
        end

        // state update between the covariance issues
        if (state_update) begin
          next_fma_en = 1'b1;
          next_fma_code = OP_STATE;
          next_fma_row = state_slot[3:0];
        end
      end

      STAGE: begin
        if (count == '0) begin
          next_convert_en = 1'b1;
          next_convert_rate = 1'b1;
          next_fma_row = '0;
        end else if (stage_pending != '0) begin
          next_convert_en = 1'b1;
          next_fma_row = 4'd2 + lowest(stage_pending);
        end
      end

      default: ;
    endcase
  end

  // BUNDLE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      load_en <= 1'b0;
      init_write <= 1'b0;
      init_last <= 1'b0;
      fma_en <= 1'b0;
      cordic_start <= 1'b0;
      convert_en <= 1'b0;
      correct <= 1'b0;
      read_address <= '0;
      load_index <= '0;
      init_address <= '0;
      init_kind <= '0;
      fma_code <= '0;
      fma_row <= '0;
      fma_column <= '0;
      fma_address <= '0;
      cordic_sum <= 1'b0;
      cordic_lane <= '0;
      convert_rate <= 1'b0;
      convert_lane <= '0;
    end else begin
      read_en <= next_read_en;
      load_en <= next_load_en;
      init_write <= (phase == INIT);
      init_last <= (phase == INIT) && phase_last;
      fma_en <= next_fma_en;
      cordic_start <= next_cordic_start;
      convert_en <= next_convert_en;
      correct <= (phase == STAGE) && phase_last;
      read_address <= next_read_address;
      load_index <= next_load_index;
      init_address <= element;
      init_kind <= (row != column) ? 2'd0 : (row == 4'd0) ? 2'd1 : (row == 4'd1) ? 2'd2 : 2'd3;
      fma_code <= next_fma_code;
      fma_row <= next_fma_row;
      fma_column <= next_fma_column;
      fma_address <= next_fma_address;
      cordic_sum <= next_cordic_sum;
      cordic_lane <= next_cordic_lane;
      convert_rate <= next_convert_rate;
      convert_lane <= next_convert_lane;
    end
  end

endmodule
