// Partition resets, one stage per partition pitch from west to east
module mlse_reset_pipeline
  import mlse_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic [PARTITIONS-1:0] enable,
  output logic [PARTITIONS-1:0] partition_rst_n,
  output logic [PARTITIONS-1:0] partition_bank_rst_n
);

  // Stage p carries the enables of partitions p and east of it, and its bit p is the reset of
  // partition p. The enables are already cleared during a core reset. The core reset travels beside
  // them, so it reaches each partition in step with its cleared enable.
  for (genvar p = 0; p < PARTITIONS; p++) begin : stage
    logic [PARTITIONS-1:p] enable_q;
    logic                  core_rst_q;

    if (p == 0) begin : west
      always_ff @(posedge clk) begin
        enable_q <= enable;
        core_rst_q <= core_rst_n;
      end
    end else begin : east
      always_ff @(posedge clk) begin
        enable_q <= stage[p-1].enable_q[PARTITIONS-1:p];
        core_rst_q <= stage[p-1].core_rst_q;
      end
    end

    assign partition_rst_n[p] = enable_q[p];
    assign partition_bank_rst_n[p] = core_rst_q;
  end

endmodule
