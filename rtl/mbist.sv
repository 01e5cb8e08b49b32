// March test of every SRAM through the macros' test ports.
module mbist #(
  parameter int ANTENNAS = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  bist_start_sync,
  input  logic                  run,
  input  logic                  filter_en,

  output logic                  bist_en,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic                  bist_port,
  output logic [7:0]            bist_addr,
  output logic [31:0]           bist_din,
  output logic                  bist_compare,
  output logic [31:0]           bist_expect,
  output logic                  bist_clear,

  input  logic [ANTENNAS/2:0]   sram_fail,
  output logic                  bist_busy,
  output logic                  bist_done,
  output logic                  bist_fail,
  output logic                  bist_restart
);

  // MARCH ELEMENTS
  // Elements 0 to 5 are March C- on port A. Elements 6 and 7 read through
  // port B of the two-port macros and rewrite through port A, so both read
  // paths see both values. Every macro ends the test holding zeros.
  localparam int LAST_ELEMENT = 7;

  function automatic logic element_reads(input logic [2:0] element);
    element_reads = element != 3'd0;
  endfunction

  function automatic logic element_writes(input logic [2:0] element);
    element_writes = element != 3'd5;
  endfunction

  function automatic logic element_descends(input logic [2:0] element);
    element_descends = (element == 3'd3) || (element == 3'd4) || (element == 3'd7);
  endfunction

  function automatic logic element_read_value(input logic [2:0] element);
    element_read_value = (element == 3'd2) || (element == 3'd4) || (element == 3'd7);
  endfunction

  function automatic logic element_write_value(input logic [2:0] element);
    element_write_value = (element == 3'd1) || (element == 3'd3) || (element == 3'd6);
  endfunction

  function automatic logic element_port_b(input logic [2:0] element);
    element_port_b = (element == 3'd6) || (element == 3'd7);
  endfunction

  // START
  logic start_level;
  logic start;

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE
  } state_t;

  state_t     state;
  logic [2:0] wait_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;

  // A level already high at reset is not a rising edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_level <= 1'b1;
    end else begin
      start_level <= bist_start_sync;
    end
  end

  assign start = (state == IDLE) && bist_start_sync && !start_level && !run && !filter_en && !test_mode;

  // SEQUENCER
  // ENTER and LEAVE keep the test enable one cycle apart from any access
  // at the macro pins, counting the wrapper's own BIST_EN stage.
  logic two_ops;
  logic op_done;
  logic last_address;
  logic finish;

  assign two_ops = element_reads(element) && element_writes(element);
  assign op_done = !two_ops || second_op;
  assign last_address = element_descends(element) ? (address == 8'd0) : (address == 8'd255);
  assign finish = (state == LEAVE) && (wait_count == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            wait_count <= '0;
          end
        end

        ENTER: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd2) begin
            state <= MARCH;
            element <= '0;
            address <= '0;
            second_op <= 1'b0;
          end
        end

        MARCH: begin
          if (!op_done) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= element_descends(element) ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'(LAST_ELEMENT)) begin
              state <= LEAVE;
              wait_count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= element_descends(element + 3'd1) ? 8'd255 : 8'd0;
            end
          end
        end

        LEAVE: begin
          wait_count <= wait_count + 3'd1;
          if (finish) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TEST BUS
  // Outputs are registered one cycle behind the sequencer because the bus
  // runs to every macro in the block.
  logic march;
  logic op_read;
  logic op_write;
  logic din_bit;
  logic expect_bit;

  assign march = state == MARCH;
  assign op_read = element_reads(element) && !second_op;
  assign op_write = element_writes(element) && (second_op || !element_reads(element));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_port <= 1'b0;
      bist_addr <= '0;
      din_bit <= 1'b0;
      expect_bit <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= (state == ENTER) || march || ((state == LEAVE) && (wait_count < 3'd2));
      bist_men <= march;
      bist_wen <= march && op_write;
      bist_ren <= march && op_read;
      bist_port <= march && op_read && element_port_b(element);
      bist_addr <= address;
      din_bit <= element_write_value(element);
      expect_bit <= element_read_value(element);
      bist_compare <= march && op_read;
      bist_clear <= (state == ENTER) && (wait_count == 3'd0);
    end
  end

  assign bist_din = {32{din_bit}};
  assign bist_expect = {32{expect_bit}};

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_restart <= 1'b0;
    end else begin
      bist_busy <= (state != IDLE) && !finish;
      bist_restart <= finish;
      if (state == ENTER) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end else if (finish) begin
        bist_done <= 1'b1;
        bist_fail <= |sram_fail;
      end
    end
  end

endmodule
