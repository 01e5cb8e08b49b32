// AHB-Lite register slave on hclk, passing legal word accesses to the clk side.
module ahb_slave #(
  parameter int ANTENNAS = 12
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        clk_ready,
  output logic        xfer_req,
  output logic [11:2] xfer_addr,
  output logic        xfer_write,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  localparam int STATES = ANTENNAS + 2;
  localparam int COV_WORDS = STATES * (STATES + 1) / 2;

  // ADDRESS MAP
  function automatic logic lane_ok(input logic [3:0] lane);
    lane_ok = 32'(lane) < ANTENNAS;
  endfunction

  function automatic logic writable(input logic [11:2] word);
    logic [11:0] byte_address;
    byte_address = {word, 2'b00};
    writable = 1'b0;
    case (byte_address)
      12'h004, 12'h00C, 12'h010, 12'h020: writable = 1'b1;
      default: ;
    endcase
    case (byte_address[11:6])
      6'h01, 6'h03, 6'h04: writable = lane_ok(byte_address[5:2]);
      6'h06: writable = !byte_address[5];
      default: ;
    endcase
  endfunction

  function automatic logic readable(input logic [11:2] word);
    logic [11:0] byte_address;
    byte_address = {word, 2'b00};
    readable = writable(word);
    case (byte_address)
      12'h000, 12'h008, 12'h014, 12'h018, 12'h01C, 12'h024, 12'h028: readable = 1'b1;
      default: ;
    endcase
    case (byte_address[11:6])
      6'h02, 6'h05, 6'h0D: readable = lane_ok(byte_address[5:2]);
      6'h07: readable = 32'(byte_address[5:2]) < STATES;
      6'h08, 6'h09, 6'h0A, 6'h0B: readable = lane_ok(byte_address[7:4]);
      6'h0C: readable = byte_address[5:4] == 2'b00;
      default: ;
    endcase
    if (byte_address[11:10] == 2'b01) begin
      readable = 32'(byte_address[9:2]) < COV_WORDS;
    end
  endfunction

  // SYNCHRONIZERS
  // Neither has a reset, so both show the clk side's true level in the first
  // cycle after hresetn, and the slave can take a transfer there.
  logic ack_seen;
  logic ready_seen;

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) ack_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(xfer_ack),
    .q(ack_seen)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) ready_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(clk_ready),
    .q(ready_seen)
  );

  // TRANSFER DECODE
  logic accept;
  logic legal;

  assign accept = hsel && hready && (htrans == 2'b10 || htrans == 2'b11) && hreadyout;
  assign legal = (hsize == 3'b010) && (haddr[1:0] == 2'b00) && (hwrite ? writable(haddr[11:2]) : readable(haddr[11:2]));

  // RESPONSE STATE
  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    WRITE_DATA,
    START,
    WAIT
  } state_t;

  state_t state;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      xfer_req <= 1'b0;
      hrdata <= '0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          state <= IDLE;
          if (accept) begin
            hreadyout <= 1'b0;
            if (!legal || !ready_seen) begin
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else if (hwrite) begin
              state <= WRITE_DATA;
            end else if (!ack_seen) begin
              xfer_req <= 1'b1;
              state <= WAIT;
            end else begin
              state <= START;
            end
          end
        end

        ERROR_FIRST: begin
          hreadyout <= 1'b1;
          state <= ERROR_SECOND;
        end

        WRITE_DATA: begin
          if (ready_seen && !ack_seen) begin
            xfer_req <= 1'b1;
            state <= WAIT;
          end else begin
            state <= START;
          end
        end

        START: begin
          if (!ready_seen) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (!ack_seen) begin
            xfer_req <= 1'b1;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (ack_seen) begin
            xfer_req <= 1'b0;
            hrdata <= xfer_rdata;
            hreadyout <= 1'b1;
            state <= IDLE;
          end else if (!ready_seen) begin
            xfer_req <= 1'b0;
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HELD TRANSFER FIELDS
  // No reset, so an hresetn never changes a field that the clk side may still
  // be sampling.
  always_ff @(posedge hclk) begin
    if (accept) begin
      xfer_addr <= haddr[11:2];
      xfer_write <= hwrite;
    end
    if (state == WRITE_DATA) begin
      xfer_wdata <= hwdata;
    end
  end

endmodule
