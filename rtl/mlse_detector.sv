// Detector partition for one subcarrier
//
// Samples are registered at the pins, packed into the sample ring and read back by the engines of the decision
// path in passes of 80 steps. The partition runs from a root clock gate that is open while rst_n is high,
// for a fixed number of cycles after rst_n falls, and while the bank's core reset (bank_rst_n) is low, so every
// flop takes its reset before the gate closes, whatever state the reset stage powered up in.
// Samples are dropped until the first target has arrived, and sample 0 is the first one kept after that.
module mlse_detector
  import mlse_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             bank_rst_n,
  input  logic                             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                             test_mode,
  input  logic [PARTITION_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PARTITION_CHAINS-1:0]      scan_out,
  input  logic [2:0]                       in_count,
  input  logic [LANES*SAMPLE_BITS-1:0]     in_data,
  input  logic                             tgt_valid,
  input  logic [TAP_BITS-1:0]              tgt_tap1,
  input  logic [TAP_BITS-1:0]              tgt_tap2,
  input  logic                             tgt_mem2,
  output logic                             dec_valid,
  output logic [15:0]                      dec_symbols,
  output logic                             stat_overflow,
  output logic                             stat_active
);

  localparam int WORD_BITS = WORD_SAMPLES * SAMPLE_BITS;

  // Reset edges that every partition flop sees before the root gate closes. Eight also reach the flops behind
  // the decision path's own gates, whose enables take the reset as well.
  localparam int RESET_CYCLES = 8;

  // reset stage and root clock gate
  logic                    local_rst_n;
  logic [RESET_CYCLES-1:0] reset_hold;
  logic                    bank_rst_q;
  logic                    gate_enable;
  logic                    gated_clk;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
    reset_hold <= {reset_hold[RESET_CYCLES-2:0], local_rst_n};
    bank_rst_q <= bank_rst_n;
  end

  // The reset stage has no reset, and at power-up it can hold the gate closed with rst_n low. The bank's
  // core reset opens the gate, so a bank reset always reaches every flop behind it.
  assign gate_enable = rst_n || local_rst_n || (|reset_hold) || !bank_rst_q;

  mlse_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // pin registers
  logic [2:0]                   in_count_q;
  logic [LANES*SAMPLE_BITS-1:0] in_data_q;
  logic                         tgt_valid_q;
  logic [TAP_BITS-1:0]          tgt_tap1_q;
  logic [TAP_BITS-1:0]          tgt_tap2_q;
  logic                         tgt_mem2_q;

  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      in_count_q <= '0;
      tgt_valid_q <= 1'b0;
    end else begin
      in_count_q <= in_count;
      tgt_valid_q <= tgt_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    in_data_q <= in_data;
    tgt_tap1_q <= tgt_tap1;
    tgt_tap2_q <= tgt_tap2;
    tgt_mem2_q <= tgt_mem2;
  end

  // start rule
  logic       started;
  logic       sample_accept;
  logic [2:0] sample_count;

  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      started <= 1'b0;
    end else if (tgt_valid_q) begin
      started <= 1'b1;
    end
  end

  // samples that arrive with the first target are kept
  assign sample_accept = started || tgt_valid_q;
  assign sample_count = sample_accept ? in_count_q : 3'd0;

  assign stat_active = started;

  // sample RAM roles, swapped every cycle
  logic ram_phase;

  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      ram_phase <= 1'b0;
    end else begin
      ram_phase <= !ram_phase;
    end
  end

  // sample writer
  logic                 write_enable;
  logic [6:0]           write_address;
  logic [WORD_BITS-1:0] write_data;
  logic [8:0]           written_words;
  logic [8:0]           release_word;

  mlse_sample_writer u_writer (
    .clk           (gated_clk),
    .rst_n         (local_rst_n),
    .sample_count  (sample_count),
    .sample_data   (in_data_q),
    .ram_phase     (ram_phase),
    .release_word  (release_word),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .written_words (written_words),
    .overflow      (stat_overflow)
  );

  // sample RAMs
  logic                 read_enable;
  logic [6:0]           read_address;
  logic [WORD_BITS-1:0] ram_data_0;
  logic [WORD_BITS-1:0] ram_data_1;

  mlse_sram_128x64 u_sample_ram_0 (
    .clk     (gated_clk),
    .scan_en (scan_en),
    .ce_in   (ram_phase ? read_enable : write_enable),
    .we_in   (!ram_phase && write_enable),
    .addr_in (ram_phase ? read_address : write_address),
    .wd_in   (write_data),
    .rd_out  (ram_data_0)
  );

  mlse_sram_128x64 u_sample_ram_1 (
    .clk     (gated_clk),
    .scan_en (scan_en),
    .ce_in   (ram_phase ? write_enable : read_enable),
    .we_in   (ram_phase && write_enable),
    .addr_in (ram_phase ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (ram_data_1)
  );

  // pass scheduler
  logic       fetch_ready;
  logic       pass_ready;
  logic       pass_running;
  logic [6:0] pass_step;
  logic       step_read;
  logic       step_read_first;
  logic       step_read_last;

  mlse_pass_scheduler u_scheduler (
    .clk             (gated_clk),
    .rst_n           (local_rst_n),
    .written_words   (written_words),
    .fetch_ready     (fetch_ready),
    .pass_ready      (pass_ready),
    .pass_running    (pass_running),
    .pass_step       (pass_step),
    .step_read       (step_read),
    .step_read_first (step_read_first),
    .step_read_last  (step_read_last),
    .release_word    (release_word)
  );

  // sample reader
  logic                           step_valid;
  logic                           step_first;
  logic                           step_last;
  logic [ENGINES*SAMPLE_BITS-1:0] step_samples;

  mlse_sample_reader u_reader (
    .clk             (gated_clk),
    .rst_n           (local_rst_n),
    .ram_phase       (ram_phase),
    .written_words   (written_words),
    .pass_running    (pass_running),
    .pass_step       (pass_step),
    .step_read       (step_read),
    .step_read_first (step_read_first),
    .step_read_last  (step_read_last),
    .fetch_ready     (fetch_ready),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .ram_data_0      (ram_data_0),
    .ram_data_1      (ram_data_1),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_samples    (step_samples)
  );

  // decision path
  /* verilator lint_off UNUSEDSIGNAL */
  logic busy;
  /* verilator lint_on UNUSEDSIGNAL */

  mlse_decision_path u_decision_path (
    .clk          (gated_clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .tgt_valid    (tgt_valid_q),
    .tgt_tap1     (tgt_tap1_q),
    .tgt_tap2     (tgt_tap2_q),
    .tgt_mem2     (tgt_mem2_q),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_samples (step_samples),
    .pass_ready   (pass_ready),
    .dec_valid    (dec_valid),
    .dec_symbols  (dec_symbols),
    .busy         (busy)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
