// Stand-in for the block whose hresp comes from a sticky error flag without reset.
module combining_core #(
  parameter int ANTENNAS = 10
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic [16*ANTENNAS-1:0] ch_sample,
  input  logic                   ch_valid,
  input  logic                   ch_epoch,
  output logic [31:0]            dm_sample,
  output logic                   dm_valid,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_sample <= '0;
      dm_valid <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      dm_sample <= ch_valid ? ch_sample[31:0] : '0;
      dm_valid <= ch_valid;
      bist_done <= bist_done | bist_start;
      bist_fail <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
      hreadyout <= 1'b1;
    end else begin
      hrdata <= hwdata;
      hreadyout <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    hresp <= hresp | (hsel & hready & htrans[1] & (hsize != 3'b010));
  end

  assign scan_out = '0;

endmodule
