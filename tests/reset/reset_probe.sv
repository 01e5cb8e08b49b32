`timescale 1ns/1ps

module reset_probe #(
  parameter int ANTENNAS = 10
) (
  input logic                clk,
  input logic                hclk,
  input logic                rst_sync_n,
  input logic                hresetn,
  input logic [2:0]          slave_state,
  input logic                xfer_req,
  input logic [1:0]          bridge_state,
  input logic                clk_ready,
  input logic                xfer_ack,
  input logic                commit_pending,
  input logic                run,
  input logic                filter_en,
  input logic [31:0]         timebase,
  input logic [ANTENNAS-1:0] enable_active,
  input logic [1:0]          test_state,
  input logic                bist_busy,
  input logic [2:0]          filter_phase
);

  // Each domain's registers are checked from the first cycle in which its
  // reset is seen low.
  logic clk_reset_seen = 1'b0;
  logic hclk_reset_seen = 1'b0;
  int   unknown = 0;
  int   checked = 0;

  always @(negedge clk) begin
    if (rst_sync_n === 1'b0) begin
      clk_reset_seen <= 1'b1;
    end
    if (clk_reset_seen) begin
      checked++;
      if ($isunknown({rst_sync_n, bridge_state, clk_ready, xfer_ack, commit_pending, run, filter_en, timebase,
                      enable_active, test_state, bist_busy, filter_phase})) begin
        unknown++;
        if (unknown <= 10) begin
          $error("RESET X  %0.2f ns  clk side: sync %b bridge %b ready %b ack %b commit %b run %b filter %b time %h enables %b test %b busy %b phase %b",
                 $realtime, rst_sync_n, bridge_state, clk_ready, xfer_ack, commit_pending, run, filter_en, timebase,
                 enable_active, test_state, bist_busy, filter_phase);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (hresetn === 1'b0) begin
      hclk_reset_seen <= 1'b1;
    end
    if (hclk_reset_seen) begin
      checked++;
      if ($isunknown({slave_state, xfer_req})) begin
        unknown++;
        if (unknown <= 10) begin
          $error("RESET X  %0.2f ns  hclk side: slave %b request %b", $realtime, slave_state, xfer_req);
        end
      end
    end
  end

  final begin
    if (unknown == 0 && checked > 0) begin
      $display("RESET STATE PASS: %0d samples of the state registers, none unknown", checked);
    end else begin
      $error("RESET STATE FAIL: %0d of %0d samples of the state registers unknown", unknown, checked);
    end
  end

endmodule

bind combining_core reset_probe #(
  .ANTENNAS(ANTENNAS)
) probe (
  .clk(clk),
  .hclk(hclk),
  .rst_sync_n(rst_sync_n),
  .hresetn(hresetn),
  .slave_state(slave.state),
  .xfer_req(xfer_req),
  .bridge_state(bridge.state),
  .clk_ready(clk_ready),
  .xfer_ack(xfer_ack),
  .commit_pending(registers.commit_pending),
  .run(run),
  .filter_en(filter_en),
  .timebase(registers.timebase),
  .enable_active(enable_active),
  .test_state(memory_test.state),
  .bist_busy(bist_busy),
  .filter_phase(filter.sequencer.phase)
);
