// Reorder bank ownership and the decision beats, window 0 first
module mlse_output_sequencer #(
  parameter int ENGINES = mlse_pkg::ENGINES
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          claim,
  output logic          claim_bank,
  input  logic          done,
  input  logic          done_bank,
  output logic          read_bank,
  output logic [2:0]    read_window,
  output logic [2:0]    read_beat,
  input  logic [15:0]   read_symbols,
  output logic          dec_valid,
  output logic [15:0]   dec_symbols,
  output logic          busy
);

  // bank state
  // A bank is claimed when its traceback starts, full once the traceback has written step 12, and free
  // again after its last beat. Banks are claimed and drained in turn.
  logic [1:0] claimed;
  logic [1:0] full;
  logic       draining;
  logic       last_beat;

  assign draining = full[read_bank];
  assign last_beat = read_window == 3'(ENGINES - 1) && read_beat == 3'd7;
  assign busy = |claimed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
      full <= '0;
      claim_bank <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      if (claim) begin
        claimed[claim_bank] <= 1'b1;
        claim_bank <= !claim_bank;
      end
      if (done) begin
        full[done_bank] <= 1'b1;
      end
      if (draining && last_beat) begin
        claimed[read_bank] <= 1'b0;
        full[read_bank] <= 1'b0;
        read_bank <= !read_bank;
      end
    end
  end

  // beat count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_window <= '0;
      read_beat <= '0;
    end else if (draining) begin
      read_beat <= read_beat + 3'd1;
      if (read_beat == 3'd7) begin
        read_window <= last_beat ? 3'd0 : read_window + 3'd1;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_symbols <= '0;
    end else begin
      dec_valid <= draining;
      dec_symbols <= draining ? read_symbols : '0;
    end
  end

`ifndef SYNTHESIS
  // The checks hold off until a reset has been seen, because a gate-level run of the top starts
  // this partition from random or all-ones state with its reset released. A 16-bit key makes a
  // random start that looks armed unlikely.
  logic [15:0] checks_key;
  logic        checks_off;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_key <= mlse_pkg::CHECKS_KEY;
    end
  end

  assign checks_off = (rst_n !== 1'b1) || (checks_key !== mlse_pkg::CHECKS_KEY);

  // assertions
  property bank_free_at_claim;
    @(posedge clk) disable iff (checks_off) claim |-> !claimed[claim_bank];
  endproperty

  property done_on_claimed_bank;
    @(posedge clk) disable iff (checks_off) done |-> claimed[done_bank] && !full[done_bank];
  endproperty

  assert property (bank_free_at_claim)
    else $error("reorder bank claimed while it still holds a pass");

  assert property (done_on_claimed_bank)
    else $error("traceback finished on a bank it had not claimed");
`endif

endmodule
