`timescale 1ns/1ps

// The level under test, the ten-antenna block unless the command line names another.
`ifndef RESET_TOP
`define RESET_TOP combining_core
`endif
`ifndef RESET_ANTENNAS
`define RESET_ANTENNAS 10
`endif

module reset_tb;

  localparam int ANTENNAS = `RESET_ANTENNAS;
  localparam real CLK_PERIOD = 6.45;
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_OFFSET = 7.3;
  localparam real RESET_ASSERT = 1.0;
  localparam real HRESET_RELEASE = 241.3;   // 12 hclk cycles
  localparam real RESET_RELEASE = 253.1;    // off both clocks' edges
  localparam int RUN_CYCLES = 400;

  logic                   clk = 1'b0;
  logic                   hclk = 1'b0;
  logic                   rst_n = 1'bx;
  logic                   hresetn = 1'bx;
  logic [16*ANTENNAS-1:0] ch_sample = '0;
  logic                   ch_valid = 1'b0;
  logic                   ch_epoch = 1'b0;
  logic [31:0]            dm_sample;
  logic                   dm_valid;
  logic                   hsel = 1'b0;
  logic [11:0]            haddr = '0;
  logic [1:0]             htrans = 2'b00;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = 3'b010;
  logic [31:0]            hwdata = '0;
  logic                   hready = 1'b1;
  logic [31:0]            hrdata;
  logic                   hreadyout;
  logic                   hresp;
  logic                   bist_start = 1'b0;
  logic                   bist_done;
  logic                   bist_fail;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [15:0]            scan_in = '0;
  logic [15:0]            scan_out;

  `RESET_TOP dut (.*);

  // CLOCKS AND RESETS
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Both resets start unknown, as at power-up, and assert together.
  initial begin
    #(RESET_ASSERT);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(HRESET_RELEASE - RESET_ASSERT) hresetn = 1'b1;
    #(RESET_RELEASE - HRESET_RELEASE) rst_n = 1'b1;
  end

  // OUTPUT CHECKS
  // Every output is sampled at the falling edge of clk, away from the flops'
  // edges, in every cycle from the assertion of the resets on.
  int cycles = 0;
  int checked = 0;
  int unknown[string];
  real first_unknown[string];

  task automatic expect_known(string name, logic [63:0] value, int width);
    logic [63:0] mask;
    string phase;
    mask = (64'd1 << width) - 64'd1;
    phase = rst_n === 1'b1 ? "after reset" : "in reset";
    checked++;
    if ($isunknown(value & mask)) begin
      if (!unknown.exists({name, " ", phase})) begin
        unknown[{name, " ", phase}] = 0;
        first_unknown[{name, " ", phase}] = $realtime;
        $display("RESET X  %0.2f ns  %s = %b  (%s)", $realtime, name, value[31:0], phase);
      end
      unknown[{name, " ", phase}]++;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n !== 1'bx) begin
      cycles++;
      expect_known("dm_valid", 64'(dm_valid), 1);
      expect_known("dm_sample", 64'(dm_sample), 32);
      expect_known("hreadyout", 64'(hreadyout), 1);
      expect_known("hresp", 64'(hresp), 1);
      expect_known("hrdata", 64'(hrdata), 32);
      expect_known("bist_done", 64'(bist_done), 1);
      expect_known("bist_fail", 64'(bist_fail), 1);
      expect_known("scan_out", 64'(scan_out), 16);
    end
  end

  initial begin
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    repeat (RUN_CYCLES) @(negedge clk);
    if (unknown.num() == 0 && checked > 0) begin
      $display("RESET OUTPUTS PASS: %0d output samples in %0d clk cycles, none unknown", checked, cycles);
    end else begin
      foreach (unknown[key]) begin
        $display("RESET X  %s: %0d samples, the first at %0.2f ns", key, unknown[key], first_unknown[key]);
      end
      $error("RESET OUTPUTS FAIL: %0d outputs unknown in or after reset, over %0d clk cycles", unknown.num(), cycles);
    end
    $finish;
  end

endmodule
