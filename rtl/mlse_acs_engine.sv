// Four-state add-compare-select engine with per-survivor feedback.
// Each step adds the registered branch metric to every predecessor's path metric, picks for every
// state the smallest of its four candidates by modulo compare (ties to the lowest predecessor) and
// stores the winner as the state's decision. The branch metric of predecessor s is taken at
// a(k-2) = d[s], its own last decision, so memory 2 costs only a 4:1 select inside the loop.
module mlse_acs_engine (
  input  logic                                            clk,
  input  logic                                            next_first,
  input  logic [3:0][3:0][3:0][mlse_pkg::BRANCH_BITS-1:0] metrics,
  output logic [7:0]                                      survivor,
  output logic [1:0]                                      final_state
);

  localparam int METRIC_BITS = mlse_pkg::METRIC_BITS;
  localparam int BRANCH_BITS = mlse_pkg::BRANCH_BITS;
  localparam int COMPARE_BITS = BRANCH_BITS + 2;

  // Winner of four by the sequential rule: start at 0 and move to s = 1, 2, 3 only when strictly less.
  // Bit i*(i-1)/2 + j of less is the modulo compare of candidate i against candidate j (i > j).
  function automatic logic [1:0] pick_best(input logic [5:0] less);
    logic [1:0] best;
    best = less[0] ? 2'd1 : 2'd0;
    best = less[3'd1 + 3'(best)] ? 2'd2 : best;
    best = less[3'd3 + 3'(best)] ? 2'd3 : best;
    return best;
  endfunction

  logic                        window_start;
  logic [3:0][METRIC_BITS-1:0] path_metric;
  logic [3:0][1:0]             decision;

  // feedback select of a(k-2)
  logic [3:0][3:0][BRANCH_BITS-1:0] branch;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int s = 0; s < 4; s++) begin
        branch[a][s] = metrics[a][s][decision[s]];
      end
    end
  end

  // candidates and modulo compares
  // Every new path metric lies within one branch metric (63) of the smallest old one, so two metrics
  // never differ by more than 63 and each compare is the sign of an 8-bit sum, which is what the 10-bit
  // modulo compare gives. The gaps do not wait for the feedback select, and a window start clears the
  // gaps and candidate bases rather than the metrics, which keeps the start flag out of the loop.
  logic [3:0][METRIC_BITS-1:0]            prior_metric;
  logic [3:0][3:0][COMPARE_BITS-1:0]      metric_gap;
  logic [3:0][3:0][METRIC_BITS-1:0]       candidate;
  logic [3:0][3:0][3:0][COMPARE_BITS-1:0] compare_sum;
  logic [3:0][5:0]                        less;
  logic [3:0][1:0]                        best;
  logic [3:0][METRIC_BITS-1:0]            metric_next;
  logic [3:0][1:0]                        decision_next;

  always_comb begin
    metric_gap = '0;
    compare_sum = '0;
    less = '0;
    for (int s = 0; s < 4; s++) begin
      prior_metric[s] = window_start ? '0 : path_metric[s];
    end
    for (int i = 1; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        metric_gap[i][j] = window_start ? '0 : COMPARE_BITS'(path_metric[i] - path_metric[j]);
      end
    end
    for (int a = 0; a < 4; a++) begin
      for (int s = 0; s < 4; s++) begin
        candidate[a][s] = prior_metric[s] + METRIC_BITS'(branch[a][s]);
      end
      for (int i = 1; i < 4; i++) begin
        for (int j = 0; j < i; j++) begin
          compare_sum[a][i][j] = metric_gap[i][j] + COMPARE_BITS'(branch[a][i]) - COMPARE_BITS'(branch[a][j]);
          less[a][i * (i - 1) / 2 + j] = compare_sum[a][i][j][COMPARE_BITS-1];
        end
      end
      best[a] = pick_best(less[a]);
      metric_next[a] = candidate[a][best[a]];
      decision_next[a] = best[a];
    end
  end

  // Decisions are cleared on their way into the register when the next step starts a window, so step 0
  // reads a(k-2) = 0 without a gate in front of the feedback select. The survivor byte takes them first.
  always_ff @(posedge clk) begin
    window_start <= next_first;
    path_metric <= metric_next;
    decision <= next_first ? '0 : decision_next;
    survivor <= decision_next;
  end

  // best final state, one cycle behind the step
  logic [3:0][3:0][METRIC_BITS-1:0] final_gap;
  logic [5:0]                       final_less;

  always_comb begin
    final_gap = '0;
    final_less = '0;
    for (int i = 1; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        final_gap[i][j] = path_metric[i] - path_metric[j];
        final_less[i * (i - 1) / 2 + j] = final_gap[i][j][METRIC_BITS-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    final_state <= pick_best(final_less);
  end

endmodule
