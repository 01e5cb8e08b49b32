// clk side of the four-phase request/acknowledge crossing from the AHB slave.
module ahb_bridge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        xfer_req,
  input  logic [11:2] xfer_addr,
  input  logic        xfer_write,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,
  output logic        clk_ready,

  output logic        bus_req,
  output logic        bus_write,
  output logic [11:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  // REQUEST SYNCHRONIZER
  // Resets high, so after rst_n a request is taken only once it has been
  // seen low. A request raised before the reset is never executed twice.
  // clk_ready stays low until then, so the slave ends such a request with
  // ERROR whatever the length of the reset.
  logic request;

  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(xfer_req),
    .q(request)
  );

  // HANDSHAKE
  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    EXECUTE,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   withdrawn;
  logic   take;

  assign take = (state == IDLE) && request;

  // A request that falls while the register file is busy (hresetn) is
  // finished there but never acknowledged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      withdrawn <= 1'b0;
      bus_req <= 1'b0;
      xfer_ack <= 1'b0;
      clk_ready <= 1'b0;
    end else begin
      clk_ready <= (state != WAIT_LOW) || !request;
      bus_req <= take;
      case (state)
        WAIT_LOW: begin
          if (!request) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          withdrawn <= 1'b0;
          if (request) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (!request) begin
            withdrawn <= 1'b1;
          end
          if (bus_ack) begin
            if (withdrawn || !request) begin
              state <= IDLE;
            end else begin
              xfer_ack <= 1'b1;
              state <= ACKNOWLEDGE;
            end
          end
        end

        ACKNOWLEDGE: begin
          if (!request) begin
            xfer_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // HELD FIELDS
  // Captured when the request is taken and held without reset, so the
  // register file sees one transfer even if hresetn reloads the slave's fields.
  always_ff @(posedge clk) begin
    if (take) begin
      bus_addr <= xfer_addr;
      bus_write <= xfer_write;
      bus_wdata <= xfer_wdata;
    end
    if (state == EXECUTE && bus_ack) begin
      xfer_rdata <= bus_rdata;
    end
  end

endmodule
