// Trellis engines, survivor memory, traceback and decision output of one partition.
// Steps enter in lockstep for all windows of a pass and move through three stages: branch metrics,
// ACS and survivor write. Each pass writes one survivor RAM (ping-pong by pass parity) while the other
// is traced back, and the traceback fills a reorder bank that the output sequencer drains one beat a
// cycle.
module mlse_decision_path #(
  parameter int ENGINES = mlse_pkg::ENGINES
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      tgt_valid,
  input  logic [mlse_pkg::TAP_BITS-1:0]             tgt_tap1,
  input  logic [mlse_pkg::TAP_BITS-1:0]             tgt_tap2,
  input  logic                                      tgt_mem2,
  input  logic                                      step_valid,
  input  logic                                      step_first,
  input  logic                                      step_last,
  input  logic [ENGINES*mlse_pkg::SAMPLE_BITS-1:0]  step_samples,
  output logic                                      pass_ready,
  output logic                                      dec_valid,
  output logic [15:0]                               dec_symbols,
  output logic                                      busy
);

  localparam int SAMPLE_BITS = mlse_pkg::SAMPLE_BITS;
  localparam int BRANCH_BITS = mlse_pkg::BRANCH_BITS;
  localparam int FIRST_DECIDED = mlse_pkg::ACQUISITION_STEPS;

  // pass parity
  logic pass_parity;
  logic step_parity;

  assign step_parity = step_first ? !pass_parity : pass_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_parity <= 1'b1;
    end else if (step_valid && step_first) begin
      pass_parity <= !pass_parity;
    end
  end

  // step pipeline: 1 branch metrics, 2 ACS, 3 survivor write
  logic [3:1] stage_valid;
  logic [3:1] stage_first;
  logic [3:1] stage_last;
  logic [3:1] stage_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], step_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[2:1], step_valid && step_first};
    stage_last <= {stage_last[2:1], step_valid && step_last};
    stage_parity <= {stage_parity[2:1], step_parity};
  end

  // level table
  logic [3:0][7:0] first_tap_terms;
  logic [3:0][7:0] second_tap_terms;

  mlse_level_table u_level_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .tgt_valid        (tgt_valid),
    .tgt_tap1         (tgt_tap1),
    .tgt_tap2         (tgt_tap2),
    .tgt_mem2         (tgt_mem2),
    .load             (step_valid && step_first),
    .step_parity      (step_parity),
    .first_tap_terms  (first_tap_terms),
    .second_tap_terms (second_tap_terms)
  );

  // engines
  // Every engine is clocked while a step is in its stages, and one cycle more for the final state.
  logic                    engine_enable;
  logic [ENGINES-1:0][7:0] survivors;
  logic [ENGINES-1:0][1:0] final_states;

  assign engine_enable = step_valid | (|stage_valid[3:1]) | !rst_n;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic                                  gated_clk;
    logic [3:0][3:0][3:0][BRANCH_BITS-1:0] metrics;

    mlse_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (engine_enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    mlse_branch_metrics u_branch_metrics (
      .clk              (gated_clk),
      .sample           (step_samples[SAMPLE_BITS*e +: SAMPLE_BITS]),
      .first_tap_terms  (first_tap_terms),
      .second_tap_terms (second_tap_terms),
      .metrics          (metrics)
    );

    mlse_acs_engine u_acs_engine (
      .clk         (gated_clk),
      .next_first  (stage_first[1]),
      .metrics     (metrics),
      .survivor    (survivors[e]),
      .final_state (final_states[e])
    );
  end

  // survivor write address
  logic [6:0] write_address;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      write_address <= stage_first[2] ? 7'd0 : write_address + 7'd1;
    end
  end

  // traceback
  logic                    traceback_start;
  logic                    read_enable;
  logic                    read_ram;
  logic [6:0]              read_address;
  logic                    symbol_valid;
  logic [5:0]              symbol_position;
  logic [ENGINES-1:0][1:0] symbols;
  logic                    claim_bank;
  logic                    traceback_bank;
  logic                    traceback_done;
  logic                    traceback_busy;

  // bytes above the last engine are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]             read_data [2];
  /* verilator lint_on UNUSEDSIGNAL */

  assign traceback_start = stage_valid[3] && stage_last[3];

  mlse_traceback #(
    .ENGINES (ENGINES)
  ) u_traceback (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (traceback_start),
    .start_ram       (stage_parity[3]),
    .start_bank      (claim_bank),
    .final_state     (final_states),
    .read_data_0     (read_data[0][8*ENGINES-1:0]),
    .read_data_1     (read_data[1][8*ENGINES-1:0]),
    .read_enable     (read_enable),
    .read_ram        (read_ram),
    .read_address    (read_address),
    .symbol_valid    (symbol_valid),
    .symbol_position (symbol_position),
    .symbols         (symbols),
    .bank            (traceback_bank),
    .done            (traceback_done),
    .busy            (traceback_busy)
  );

  // survivor RAMs
  logic [63:0] write_data;
  logic [1:0]  ram_write;
  logic [1:0]  ram_read;

  assign write_data = 64'(survivors);

  for (genvar r = 0; r < 2; r++) begin : g_survivor
    assign ram_write[r] = stage_valid[3] && stage_parity[3] == r;
    assign ram_read[r] = read_enable && read_ram == r;
  end

  mlse_sram_128x64 u_survivor_ram_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (ram_write[0] | ram_read[0]),
    .we_in   (ram_write[0]),
    .addr_in (ram_write[0] ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data[0])
  );

  mlse_sram_128x64 u_survivor_ram_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (ram_write[1] | ram_read[1]),
    .we_in   (ram_write[1]),
    .addr_in (ram_write[1] ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data[1])
  );

  // A RAM is held from its pass's first step until the traceback has issued its last read of it
  logic [1:0] ram_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_held <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (step_valid && step_first && step_parity == 1'(r)) begin
          ram_held[r] <= 1'b1;
        end else if (ram_read[r] && read_address == 7'(FIRST_DECIDED + 1)) begin
          ram_held[r] <= 1'b0;
        end
      end
    end
  end

  assign pass_ready = !ram_held[!pass_parity];

  // reorder store and output
  logic        read_bank;
  logic [2:0]  read_window;
  logic [2:0]  read_beat;
  logic [15:0] read_symbols;
  logic        output_busy;

  mlse_reorder_store #(
    .ENGINES (ENGINES)
  ) u_reorder_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_enable   (symbol_valid),
    .write_bank     (traceback_bank),
    .write_position (symbol_position),
    .write_symbols  (symbols),
    .read_bank      (read_bank),
    .read_window    (read_window),
    .read_beat      (read_beat),
    .read_symbols   (read_symbols)
  );

  mlse_output_sequencer #(
    .ENGINES (ENGINES)
  ) u_output_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .claim        (traceback_start),
    .claim_bank   (claim_bank),
    .done         (traceback_done),
    .done_bank    (traceback_bank),
    .read_bank    (read_bank),
    .read_window  (read_window),
    .read_beat    (read_beat),
    .read_symbols (read_symbols),
    .dec_valid    (dec_valid),
    .dec_symbols  (dec_symbols),
    .busy         (output_busy)
  );

  assign busy = (|stage_valid) | traceback_busy | output_busy;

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
  property ram_free_at_first_write;
    @(posedge clk) disable iff (checks_off) stage_valid[3] && stage_first[3] |-> !ram_read[stage_parity[3]];
  endproperty

  property ram_single_port;
    @(posedge clk) disable iff (checks_off) !(ram_write[0] && ram_read[0]) && !(ram_write[1] && ram_read[1]);
  endproperty

  property first_step_when_ready;
    @(posedge clk) disable iff (checks_off) step_valid && step_first |-> $past(pass_ready);
  endproperty

  assert property (ram_free_at_first_write)
    else $error("survivor RAM still read by the traceback at a pass's first write");

  assert property (ram_single_port)
    else $error("survivor RAM written and read in one cycle");

  assert property (first_step_when_ready)
    else $error("step_first without pass_ready");
`endif

endmodule
