// Branch metrics of one engine, registered one stage ahead of the ACS
module mlse_branch_metrics (
  input  logic                                            clk,
  input  logic [mlse_pkg::SAMPLE_BITS-1:0]                sample,
  input  logic [3:0][7:0]                                 first_tap_terms,
  input  logic [3:0][7:0]                                 second_tap_terms,
  output logic [3:0][3:0][3:0][mlse_pkg::BRANCH_BITS-1:0] metrics
);

  localparam int SAMPLE_BITS = mlse_pkg::SAMPLE_BITS;
  localparam int BRANCH_BITS = mlse_pkg::BRANCH_BITS;
  localparam int CURSOR = mlse_pkg::CURSOR;

  logic signed [SAMPLE_BITS-1:0] sample_q;

  always_ff @(posedge clk) begin
    sample_q <= sample;
  end

  // sample less both tap terms, one per (s, a(k-2))
  // The cursor term is a multiple of 32 and is added last, so it changes only the upper five bits of
  // each of the 64 differences. Samples and terms keep |y - E| at 416 or less, so 10 bits hold it.
  logic signed [9:0] residual [4][4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int a2 = 0; a2 < 4; a2++) begin
        residual[s][a2] = 10'(sample_q) - 10'($signed(first_tap_terms[s])) - 10'($signed(second_tap_terms[a2]));
      end
    end
  end

  // distance to every expected level
  logic signed [9:0]                     error     [4][4][4];
  logic        [8:0]                     magnitude [4][4][4];
  logic        [6:0]                     quarter   [4][4][4];
  logic [3:0][3:0][3:0][BRANCH_BITS-1:0] metric_next;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int s = 0; s < 4; s++) begin
        for (int a2 = 0; a2 < 4; a2++) begin
          error[a][s][a2] = residual[s][a2] - 10'(CURSOR * (2 * a - 3));
          magnitude[a][s][a2] = error[a][s][a2][9] ? 9'(-error[a][s][a2]) : 9'(error[a][s][a2]);
          quarter[a][s][a2] = magnitude[a][s][a2][8:2];
          metric_next[a][s][a2] = quarter[a][s][a2][6] ? '1 : quarter[a][s][a2][5:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    metrics <= metric_next;
  end

endmodule
