// Decision collection of one partition
module mlse_decision_collect (
  input  logic        clk,
  input  logic        enable,
  input  logic        valid_in,
  input  logic [15:0] symbols_in,
  output logic        valid_out,
  output logic [15:0] symbols_out
);

  logic        near_valid;
  logic [15:0] near_symbols;

  // The enable masks the partition's valid, so a disable in mid-burst never repeats a beat.
  mlse_decision_stage u_near_stage (
    .clk         (clk),
    .valid_in    (valid_in & enable),
    .symbols_in  (symbols_in),
    .valid_out   (near_valid),
    .symbols_out (near_symbols)
  );

  // placed halfway to the east edge
  mlse_decision_stage u_far_stage (
    .clk         (clk),
    .valid_in    (near_valid),
    .symbols_in  (near_symbols),
    .valid_out   (valid_out),
    .symbols_out (symbols_out)
  );

endmodule
