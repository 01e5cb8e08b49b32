// Reset synchronizer for clk: asynchronous assertion, release after two flops.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) release_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(released)
  );

  // Scan drives every flop's reset straight from the pin.
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
