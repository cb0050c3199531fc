// Partition status, one stage per partition pitch from east to west
module mlse_status_pipeline
  import mlse_pkg::*;
(
  input  logic                  clk,
  input  logic [PARTITIONS-1:0] partition_rst_n,
  input  logic [PARTITIONS-1:0] partition_overflow,
  input  logic [PARTITIONS-1:0] partition_active,
  output logic [PARTITIONS-1:0] overflow,
  output logic [PARTITIONS-1:0] active
);

  // Stage p carries partitions p and east of it. A partition in reset is masked at its own stage.
  for (genvar p = 0; p < PARTITIONS; p++) begin : stage
    logic [PARTITIONS-1:p] overflow_q;
    logic [PARTITIONS-1:p] active_q;
    logic                  local_overflow;
    logic                  local_active;

    assign local_overflow = partition_overflow[p] & partition_rst_n[p];
    assign local_active = partition_active[p] & partition_rst_n[p];

    if (p == PARTITIONS - 1) begin : east
      always_ff @(posedge clk) begin
        overflow_q <= local_overflow;
        active_q <= local_active;
      end
    end else begin : west
      always_ff @(posedge clk) begin
        overflow_q <= {stage[p+1].overflow_q, local_overflow};
        active_q <= {stage[p+1].active_q, local_active};
      end
    end
  end

  assign overflow = stage[0].overflow_q;
  assign active = stage[0].active_q;

endmodule
