// Target broadcast, one stage per partition pitch from west to east
module mlse_broadcast_pipeline
  import mlse_pkg::*;
(
  input  logic                         clk,
  input  logic                         head_valid,
  input  logic [2:0]                   head_subcarrier,
  input  logic [TARGET_BITS-1:0]       head_target,
  output logic [PARTITIONS-1:0]        target_valid,
  output logic [PARTITIONS-1:0][TARGET_BITS-1:0] target
);

  // No reset here: the head is reset, and the partitions are held in reset until
  // long after the pipeline has flushed.
  for (genvar p = 0; p < PARTITIONS; p++) begin : stage
    logic                   valid_q;
    logic [2:0]             subcarrier_q;
    logic [TARGET_BITS-1:0] target_q;

    if (p == 0) begin : west
      always_ff @(posedge clk) begin
        valid_q <= head_valid;
        subcarrier_q <= head_subcarrier;
        target_q <= head_target;
      end
    end else begin : east
      always_ff @(posedge clk) begin
        valid_q <= stage[p-1].valid_q;
        subcarrier_q <= stage[p-1].subcarrier_q;
        target_q <= stage[p-1].target_q;
      end
    end

    assign target_valid[p] = valid_q && (subcarrier_q == 3'(p));
    assign target[p] = target_q;
  end

endmodule
