// Pass scheduler
//
// A pass runs the 80 trellis steps of all engines, one step a cycle, on samples b - 12 to b + 64N + 3, where
// the first pass after reset has b = 12 and each later pass adds 64N. We start a pass once its last word is in
// the ring, the reader holds its first words and the decision path is ready, so passes run back to back while
// samples keep up. The first word of the latest pass is the release point of the ring.
module mlse_pass_scheduler
  import mlse_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [8:0] written_words,
  input  logic       fetch_ready,
  input  logic       pass_ready,
  output logic       pass_running,
  output logic [6:0] pass_step,
  output logic       step_read,
  output logic       step_read_first,
  output logic       step_read_last,
  output logic [8:0] release_word
);

  localparam int PASS_WORDS = ENGINES * DECIDED_STEPS / WORD_SAMPLES;
  localparam int LAST_STEP = WINDOW_STEPS - 1;

  // the last window of a pass ends two words into the next pass
  localparam int NEEDED_WORDS = PASS_WORDS + 2;

  logic [8:0] next_first_word;
  logic [8:0] words_ahead;
  logic       samples_ready;
  logic       start;

  assign start = !pass_running && pass_ready && samples_ready && fetch_ready;
  assign step_read = pass_running || start;
  assign step_read_first = start;
  assign step_read_last = pass_running && (pass_step == 7'(LAST_STEP));

  // samples through b + 64N + 3
  assign words_ahead = written_words - next_first_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      samples_ready <= 1'b0;
    end else begin
      samples_ready <= words_ahead >= 9'(NEEDED_WORDS);
    end
  end

  // step counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_running <= 1'b0;
      pass_step <= '0;
    end else if (start) begin
      pass_running <= 1'b1;
      pass_step <= 7'd1;
    end else if (pass_running) begin
      pass_running <= !step_read_last;
      pass_step <= pass_step + 7'd1;
    end
  end

  // pass base and release point
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_first_word <= '0;
      release_word <= '0;
    end else if (start) begin
      next_first_word <= next_first_word + 9'(PASS_WORDS);
      release_word <= next_first_word;
    end
  end

endmodule
