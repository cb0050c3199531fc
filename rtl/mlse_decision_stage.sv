// Decision collection register
module mlse_decision_stage (
  input  logic        clk,
  input  logic        valid_in,
  input  logic [15:0] symbols_in,
  output logic        valid_out,
  output logic [15:0] symbols_out
);

  always_ff @(posedge clk) begin
    valid_out <= valid_in;
    symbols_out <= symbols_in;
  end

endmodule
