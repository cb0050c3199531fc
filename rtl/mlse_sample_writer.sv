// Sample writer
//
// We pack the incoming samples into 8-sample words and write each word w into sample RAM w mod 2 at address
// w >> 1, so the 256-word ring alternates between the two RAMs. A finished word waits in a 2-word queue until
// its RAM is on the write side, which is at most one cycle. A word that would overwrite a word still needed by
// the passes (at or after the release point) is dropped, and overflow pulses.
module mlse_sample_writer
  import mlse_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [2:0]                        sample_count,
  input  logic [LANES*SAMPLE_BITS-1:0]      sample_data,
  input  logic                              ram_phase,
  input  logic [8:0]                        release_word,
  output logic                              write_enable,
  output logic [6:0]                        write_address,
  output logic [WORD_SAMPLES*SAMPLE_BITS-1:0] write_data,
  output logic [8:0]                        written_words,
  output logic                              overflow
);

  localparam int WORD_BITS = WORD_SAMPLES * SAMPLE_BITS;
  localparam int HELD_SAMPLES = WORD_SAMPLES - 1;
  localparam int SPAN_SAMPLES = WORD_SAMPLES + HELD_SAMPLES;

  // partial word
  logic [2:0]                          fill;
  logic [HELD_SAMPLES*SAMPLE_BITS-1:0] held;
  logic [2:0]                          accepted_count;
  logic [SPAN_SAMPLES*SAMPLE_BITS-1:0] shifted;
  logic [SPAN_SAMPLES*SAMPLE_BITS-1:0] merged;
  logic [3:0]                          total;
  logic                                word_done;

  // a count of 7 is outside the interface and writes nothing
  assign accepted_count = (sample_count > 3'(LANES)) ? 3'd0 : sample_count;

  assign shifted = {{(SPAN_SAMPLES - LANES) * SAMPLE_BITS{1'b0}}, sample_data} << (SAMPLE_BITS * fill);

  always_comb begin
    merged = shifted;
    for (int p = 0; p < HELD_SAMPLES; p++) begin
      if (p < int'(fill)) begin
        merged[p*SAMPLE_BITS +: SAMPLE_BITS] = held[p*SAMPLE_BITS +: SAMPLE_BITS];
      end
    end
  end

  assign total = {1'b0, fill} + {1'b0, accepted_count};
  assign word_done = total[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= total[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      held <= merged[WORD_BITS +: HELD_SAMPLES*SAMPLE_BITS];
    end else begin
      held <= merged[0 +: HELD_SAMPLES*SAMPLE_BITS];
    end
  end

  // ring space
  logic [8:0] word_count;
  logic [8:0] ring_used;
  logic       ring_full;
  logic       push;

  assign ring_used = word_count - release_word;
  assign ring_full = ring_used >= 9'd256;
  assign push = word_done && !ring_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      overflow <= 1'b0;
    end else begin
      overflow <= word_done && ring_full;
      if (push) begin
        word_count <= word_count + 9'd1;
      end
    end
  end

  // write queue
  logic [1:0]           queue_valid;
  logic [8:0]           queue_word [2];
  logic [WORD_BITS-1:0] queue_data [2];
  logic                 pop;
  logic [1:0]           remaining;

  assign pop = queue_valid[0] && (queue_word[0][0] == ram_phase);
  assign remaining = pop ? {1'b0, queue_valid[1]} : queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid[0] <= remaining[0] || push;
      queue_valid[1] <= remaining[1] || (remaining[0] && push);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_word[0] <= queue_word[1];
      queue_data[0] <= queue_data[1];
    end
    if (push && !remaining[0]) begin
      queue_word[0] <= word_count;
      queue_data[0] <= merged[0 +: WORD_BITS];
    end
    if (push && remaining[0]) begin
      queue_word[1] <= word_count;
      queue_data[1] <= merged[0 +: WORD_BITS];
    end
  end

  assign write_enable = pop;
  assign write_address = queue_word[0][7:1];
  assign write_data = queue_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_words <= '0;
    end else if (pop) begin
      written_words <= queue_word[0] + 9'd1;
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

  queue_capacity: assert property (@(posedge clk) disable iff (checks_off) push |-> !remaining[1])
    else $error("sample write queue overrun");
`endif

endmodule
