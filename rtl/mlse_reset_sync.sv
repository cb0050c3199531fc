// Reset synchronizer, assert and release on the clock
module mlse_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic scan_en,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_sync;

  // ASAP7 has no scan flop with an asynchronous reset, so the raw level is sampled like any
  // other asynchronous signal and the reset asserts two clocks after the pin falls.
  mlse_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (rst_n_raw),
    .sync_out (rst_n_sync)
  );

  // In test mode the pin drives the reset directly and shifting never resets the chains.
  assign rst_n_out = test_mode ? (rst_n_raw | scan_en) : rst_n_sync;

endmodule
