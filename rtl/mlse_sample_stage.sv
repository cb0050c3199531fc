// Sample fan-out register at the pins
module mlse_sample_stage
  import mlse_pkg::*;
(
  input  logic                         clk,
  input  logic [2:0]                   count_in,
  input  logic [LANES*SAMPLE_BITS-1:0] data_in,
  output logic [2:0]                   count_out,
  output logic [LANES*SAMPLE_BITS-1:0] data_out
);

  always_ff @(posedge clk) begin
    count_out <= count_in;
    data_out <= data_in;
  end

endmodule
