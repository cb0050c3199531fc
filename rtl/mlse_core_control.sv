// Core end of the west block.
// It stages the two synchronized resets, turns configuration transfers into the live enables and the
// loaded flag, and keeps the status transfer running. Whenever the status handshake is idle it takes a
// snapshot of the overflow pulses gathered since the last snapshot, the activity, est_ready and the
// target table, and launches it.
module mlse_core_control
  import mlse_pkg::*;
#(
  parameter int TABLE_BITS = PARTITIONS * (TARGET_BITS + 1),
  parameter int STATUS_BITS = 2 * PARTITIONS + 1 + TABLE_BITS
) (
  input  logic                   clk,
  input  logic                   core_reset_n,
  input  logic                   fabric_reset_n,
  output logic                   ready_rst_n,
  output logic                   link_rst_n,
  output logic                   table_rst_n,

  // configuration transfer
  input  logic                   config_strobe,
  input  logic                   config_final,
  input  logic [PARTITIONS-1:0]  config_enable,
  output logic [PARTITIONS-1:0]  enable,
  output logic                   loaded,

  // status transfer
  input  logic [PARTITIONS-1:0]  overflow_pulses,
  input  logic [PARTITIONS-1:0]  active,
  input  logic                   ready,
  input  logic [TABLE_BITS-1:0]  table_entries,
  input  logic                   status_busy,
  output logic                   status_launch,
  output logic [STATUS_BITS-1:0] status_data
);

  // staged resets
  // est_ready takes the unstaged reset, so it is already low in the first cycle in which the
  // target unit is held in reset.
  logic link_rst_n_q;
  logic table_rst_n_q;

  assign ready_rst_n = core_reset_n & fabric_reset_n;

  always_ff @(posedge clk) begin
    link_rst_n_q <= core_reset_n & fabric_reset_n;
    table_rst_n_q <= core_reset_n;
  end

  assign link_rst_n = link_rst_n_q;
  assign table_rst_n = table_rst_n_q;

  // configuration in use
  logic [PARTITIONS-1:0] enable_q;
  logic                  loaded_q;

  always_ff @(posedge clk) begin
    if (!link_rst_n_q) begin
      enable_q <= '0;
      loaded_q <= 1'b0;
    end else if (config_strobe) begin
      enable_q <= config_final ? config_enable : '0;
      loaded_q <= config_final;
    end
  end

  assign enable = enable_q;
  assign loaded = loaded_q;

  // status snapshot
  logic [PARTITIONS-1:0]  overflow_q;
  logic [STATUS_BITS-1:0] snapshot_q;
  logic                   load_q;

  always_ff @(posedge clk) begin
    if (!link_rst_n_q) begin
      load_q <= 1'b0;
    end else begin
      load_q <= ~status_busy & ~load_q;
    end
  end

  assign status_launch = load_q;

  always_ff @(posedge clk) begin
    if (!link_rst_n_q || load_q) begin
      overflow_q <= '0;
    end else begin
      overflow_q <= overflow_q | overflow_pulses;
    end
  end

  always_ff @(posedge clk) begin
    if (load_q) begin
      snapshot_q <= {table_entries, ready, active, overflow_q | overflow_pulses};
    end
  end

  assign status_data = snapshot_q;

endmodule
