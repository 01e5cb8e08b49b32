// Combining core for a 12-antenna site.
module combining_core_a12 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [191:0] ch_sample,
  input  logic         ch_valid,
  input  logic         ch_epoch,
  output logic [31:0]  dm_sample,
  output logic         dm_valid,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The load strobe reaches twelve lanes over a taller core, so each lane
  // takes it from a register of its own.
  combining_core #(
    .ANTENNAS(12),
    .NCO_LOAD_COPIES(12)
  ) core (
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

endmodule
