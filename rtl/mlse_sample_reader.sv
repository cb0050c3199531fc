// Sample reader
//
// Every engine takes one sample a step from its own 3-word prefetch buffer, all engines in lockstep. Word j of
// every window lies in RAM j mod 2, so one fetch sequencer per RAM reads that word for engines 0 to N-1 in the
// RAM's read slots. A word is fetched once it is written and the word three before it is used up. The first
// words of the next pass are fetched during the last 20 steps of the current one, so passes run back to back.
module mlse_sample_reader
  import mlse_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              ram_phase,
  input  logic [8:0]                        written_words,
  input  logic                              pass_running,
  input  logic [6:0]                        pass_step,
  input  logic                              step_read,
  input  logic                              step_read_first,
  input  logic                              step_read_last,
  output logic                              fetch_ready,
  output logic                              read_enable,
  output logic [6:0]                        read_address,
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] ram_data_0,
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] ram_data_1,
  output logic                              step_valid,
  output logic                              step_first,
  output logic                              step_last,
  output logic [ENGINES*SAMPLE_BITS-1:0]    step_samples
);

  localparam int WORD_BITS = WORD_SAMPLES * SAMPLE_BITS;
  localparam int WINDOW_WORDS = WINDOW_STEPS / WORD_SAMPLES;
  localparam int SLOTS = 3;
  localparam int LAST_ENGINE = ENGINES - 1;

  localparam int FETCH_LATENCY = 3;

  // A fetch decided in step s lands in the buffer at the end of step s + 3. Word j takes the slot of word
  // j - 3, whose last sample is read in step 8j - 17, so word j may be decided from step 8j - 20 on.
  localparam int FETCH_LEAD = SLOTS * WORD_SAMPLES - (WORD_SAMPLES - 1) + FETCH_LATENCY;

  // fetch sequencers, one per sample RAM
  logic [3:0] fetch_index [2];
  logic       fetch_next_pass [2];
  logic [2:0] fetch_engine [2];
  logic [8:0] fetch_word [2];
  logic [1:0] fetch_slot [2];
  logic       fetch_issue [2];

  for (genvar r = 0; r < 2; r++) begin : g_fetch
    logic [3:0] index;
    logic       next_pass;
    logic [2:0] engine;
    logic [8:0] word;
    logic [8:0] first_word;
    logic [1:0] slot;
    logic [7:0] lead_step;
    logic [7:0] due_step;
    logic       slot_free;
    logic [8:0] written_distance;
    logic       written;
    logic       issue;
    logic       last_engine;
    logic       wrap;

    // steps counted from the start of the current pass
    assign lead_step = {1'b0, pass_step} + 8'(FETCH_LEAD);
    assign due_step = 8'(WORD_SAMPLES) * ({4'd0, index} + (next_pass ? 8'(WINDOW_WORDS) : 8'd0));

    // Between passes only words 0 to 2 of the next pass may be fetched, because word 3 takes the slot of
    // word 0, which is used only once the pass runs.
    always_comb begin
      if (!pass_running) begin
        slot_free = !next_pass || (index < 4'(SLOTS));
      end else begin
        slot_free = lead_step >= due_step;
      end
    end

    // A sequencer decides every other cycle, so we compare its word with the write pointer in the cycle
    // before and register the result to keep the subtraction out of the decision path.
    assign written_distance = word - written_words;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written <= 1'b0;
      end else begin
        written <= written_distance >= 9'd256;
      end
    end

    assign issue = (ram_phase == 1'(r)) && slot_free && written;

    assign last_engine = engine == 3'(LAST_ENGINE);
    assign wrap = index >= 4'(WINDOW_WORDS - 2);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        index <= 4'(r);
        next_pass <= 1'b1;
        engine <= '0;
        word <= 9'(r);
        first_word <= 9'(r);
        slot <= 2'(r);
      end else begin
        if (step_read_first) begin
          next_pass <= 1'b0;
        end
        if (issue && !last_engine) begin
          engine <= engine + 3'd1;
          word <= word + 9'(WORD_SAMPLES);
        end
        if (issue && last_engine) begin
          engine <= '0;
          slot <= (slot == 2'd0) ? 2'd2 : slot - 2'd1;
        end
        if (issue && last_engine && !wrap) begin
          index <= index + 4'd2;
          first_word <= first_word + 9'd2;
          word <= first_word + 9'd2;
        end
        if (issue && last_engine && wrap) begin
          index <= index + 4'd2 - 4'(WINDOW_WORDS);
          first_word <= first_word + 9'(ENGINES * WORD_SAMPLES + 2 - WINDOW_WORDS);
          word <= first_word + 9'(ENGINES * WORD_SAMPLES + 2 - WINDOW_WORDS);
          next_pass <= 1'b1;
        end
      end
    end

    assign fetch_index[r] = index;
    assign fetch_next_pass[r] = next_pass;
    assign fetch_engine[r] = engine;
    assign fetch_word[r] = word;
    assign fetch_slot[r] = slot;
    assign fetch_issue[r] = issue;
  end

  // RAM read request, one RAM a cycle
  logic       read_ram;
  logic [2:0] read_engine;
  logic [1:0] read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= fetch_issue[ram_phase];
    end
  end

  always_ff @(posedge clk) begin
    read_ram <= ram_phase;
    read_address <= fetch_word[ram_phase][7:1];
    read_engine <= fetch_engine[ram_phase];
    read_slot <= fetch_slot[ram_phase];
  end

  // read data registers, one beside each RAM
  logic                 data_pending;
  logic                 data_pending_ram;
  logic [2:0]           data_pending_engine;
  logic [1:0]           data_pending_slot;
  logic                 data_valid;
  logic                 data_ram;
  logic [2:0]           data_engine;
  logic [1:0]           data_slot;
  logic [WORD_BITS-1:0] data_0;
  logic [WORD_BITS-1:0] data_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_pending <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      data_pending <= read_enable;
      data_valid <= data_pending;
    end
  end

  always_ff @(posedge clk) begin
    data_pending_ram <= read_ram;
    data_pending_engine <= read_engine;
    data_pending_slot <= read_slot;
    data_ram <= data_pending_ram;
    data_engine <= data_pending_engine;
    data_slot <= data_pending_slot;
    if (data_pending && !data_pending_ram) begin
      data_0 <= ram_data_0;
    end
    if (data_pending && data_pending_ram) begin
      data_1 <= ram_data_1;
    end
  end

  // prefetch buffers
  logic [WORD_BITS-1:0] buffer [ENGINES][SLOTS];
  logic [WORD_BITS-1:0] fill_data;

  assign fill_data = data_ram ? data_1 : data_0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (data_valid && (data_engine == 3'(e)) && (data_slot == 2'(s))) begin
          buffer[e][s] <= fill_data;
        end
      end
    end
  end

  // sample pointer
  logic [1:0] use_slot;
  logic [2:0] use_position;
  logic       use_word_end;

  assign use_word_end = use_position == 3'(WORD_SAMPLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_slot <= '0;
      use_position <= '0;
    end else if (step_read) begin
      use_position <= use_position + 3'd1;
      if (use_word_end) begin
        use_slot <= (use_slot == 2'd2) ? 2'd0 : use_slot + 2'd1;
      end
    end
  end

  // step outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
    end else begin
      step_valid <= step_read;
      step_first <= step_read_first;
      step_last <= step_read_last;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [WORD_BITS-1:0] use_word;

    always_comb begin
      case (use_slot)
        2'd1: use_word = buffer[e][1];
        2'd2: use_word = buffer[e][2];
        default: use_word = buffer[e][0];
      endcase
    end

    always_ff @(posedge clk) begin
      if (step_read) begin
        step_samples[e*SAMPLE_BITS +: SAMPLE_BITS] <= use_word[use_position*SAMPLE_BITS +: SAMPLE_BITS];
      end
    end
  end

  // next pass may start
  logic       even_done;
  logic       odd_on_time;
  logic [2:0] even_done_delay;

  // Word 0 of the next pass must have landed for every engine by step 0, so the even sequencer must have
  // finished it three cycles earlier. Word 1 is due by step 8, which at most two engines still to read allow.
  assign even_done = fetch_next_pass[0] && (fetch_index[0] != 4'd0);
  assign odd_on_time = fetch_next_pass[1] && ((fetch_index[1] != 4'd1) || (fetch_engine[1] >= 3'(ENGINES - 2)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_done_delay <= '0;
    end else begin
      even_done_delay <= {even_done_delay[1:0], even_done};
    end
  end

  assign fetch_ready = even_done_delay[2] && odd_on_time;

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

  // buffer occupancy, for the checks only
  logic [SLOTS-1:0] slot_full [ENGINES];
  logic [8:0]       read_word;
  logic [8:0]       read_age;
  logic             buffer_short;
  logic             buffer_overrun;

  always_ff @(posedge clk) begin
    read_word <= fetch_word[ram_phase];
  end

  assign read_age = written_words - read_word;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (!rst_n) begin
          slot_full[e][s] <= 1'b0;
        end else if (data_valid && (data_engine == 3'(e)) && (data_slot == 2'(s))) begin
          slot_full[e][s] <= 1'b1;
        end else if (step_read && use_word_end && (use_slot == 2'(s))) begin
          slot_full[e][s] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    buffer_short = 1'b0;
    buffer_overrun = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (!slot_full[e][use_slot]) begin
        buffer_short = 1'b1;
      end
      if (data_valid && (data_engine == 3'(e)) && slot_full[e][data_slot]) begin
        if (!(step_read && use_word_end && (use_slot == data_slot))) begin
          buffer_overrun = 1'b1;
        end
      end
    end
  end

  prefetch_slot_empty: assert property (@(posedge clk) disable iff (checks_off) step_read |-> !buffer_short)
    else $error("engine prefetch slot empty at its step");
  prefetch_slot_overwritten: assert property (@(posedge clk) disable iff (checks_off) !buffer_overrun)
    else $error("prefetch word overwrites a word still in use");
  word_read_unwritten: assert property (@(posedge clk) disable iff (checks_off)
      read_enable |-> (read_age != 9'd0) && (read_age <= 9'd256))
    else $error("sample word read before it is written or after it is overwritten");
  sequencer_behind: assert property (@(posedge clk) disable iff (checks_off)
      step_read_first |-> fetch_next_pass[0] && fetch_next_pass[1])
    else $error("fetch sequencer still on the previous pass at a pass start");
`endif

endmodule
