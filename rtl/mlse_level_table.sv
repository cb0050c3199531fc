// Tap terms h1 A(s) and h2 A(a(k-2)) for the branch metrics, a copy for each pass parity.
// The newest target waits in the next copy until a pass starts. The starting pass expands it into the
// copy of its own parity, and each step's parity bit picks its copy into the output register, which
// feeds the branch metrics of all engines one cycle later. The previous pass keeps reading the other
// copy through its last steps, so a target that arrives while passes run back to back never reaches a
// pass that has already started.
module mlse_level_table (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              tgt_valid,
  input  logic [mlse_pkg::TAP_BITS-1:0]     tgt_tap1,
  input  logic [mlse_pkg::TAP_BITS-1:0]     tgt_tap2,
  input  logic                              tgt_mem2,
  input  logic                              load,
  input  logic                              step_parity,
  output logic [3:0][7:0]                   first_tap_terms,
  output logic [3:0][7:0]                   second_tap_terms
);

  localparam int TAP_BITS = mlse_pkg::TAP_BITS;

  // next copy
  logic signed [TAP_BITS-1:0] next_tap1;
  logic signed [TAP_BITS-1:0] next_tap2;
  logic                       next_mem2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tap1 <= '0;
      next_tap2 <= '0;
      next_mem2 <= 1'b0;
    end else if (tgt_valid) begin
      next_tap1 <= tgt_tap1;
      next_tap2 <= tgt_tap2;
      next_mem2 <= tgt_mem2;
    end
  end

  // expansion, level A(c) = 2c - 3
  logic [3:0][7:0] first_expanded;
  logic [3:0][7:0] second_expanded;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      first_expanded[c] = 8'(next_tap1) * 8'(2 * c - 3);
      second_expanded[c] = next_mem2 ? 8'(next_tap2) * 8'(2 * c - 3) : 8'd0;
    end
  end

  // pass copies
  logic [1:0][3:0][7:0] first_copy;
  logic [1:0][3:0][7:0] second_copy;

  always_ff @(posedge clk) begin
    if (load) begin
      first_copy[step_parity] <= first_expanded;
      second_copy[step_parity] <= second_expanded;
    end
  end

  // output register, with the first step of a pass taken straight from the expansion
  always_ff @(posedge clk) begin
    if (load) begin
      first_tap_terms <= first_expanded;
      second_tap_terms <= second_expanded;
    end else begin
      first_tap_terms <= first_copy[step_parity];
      second_tap_terms <= second_copy[step_parity];
    end
  end

endmodule
