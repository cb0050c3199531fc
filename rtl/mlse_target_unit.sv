// Target unit on the estimate link.
// An accepted estimate is compared with the seven power thresholds, the number of thresholds reached
// picks one of the eight bin targets, and that target is written into the subcarrier's entry of the
// table. The table also takes the host's target writes, which win over an estimate for the same entry
// in the same cycle. Changed entries are broadcast in turn, and the valid entries are refreshed in turn, one
// a cycle. Changes go first, but while both are waiting they take every other cycle, so a partition that
// missed its change, or has just been enabled, still receives its target when estimates come every cycle.
module mlse_target_unit
  import mlse_pkg::*;
#(
  parameter int TABLE_BITS = PARTITIONS * (TARGET_BITS + 1)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             ready_rst_n,
  input  logic                             loaded,

  // estimate link
  input  logic                             est_valid,
  output logic                             est_ready,
  input  logic [2:0]                       est_subcarrier,
  input  logic [POWER_BITS-1:0]            est_power,

  // configuration
  input  logic [THRESHOLDS*POWER_BITS-1:0] thresholds,
  input  logic [BINS*TARGET_BITS-1:0]      bin_targets,
  input  logic [PARTITIONS-1:0]            host_write,
  input  logic [PARTITIONS*TARGET_BITS-1:0] host_targets,

  output logic [TABLE_BITS-1:0]            table_entries,
  output logic                             broadcast_valid,
  output logic [2:0]                       broadcast_subcarrier,
  output logic [TARGET_BITS-1:0]           broadcast_target
);

  // estimate link pins
  logic                  ready_q;
  logic                  accept_q;
  logic [2:0]            accept_subcarrier_q;
  logic [POWER_BITS-1:0] accept_power_q;

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= loaded;
    end
  end

  assign est_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= est_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    accept_subcarrier_q <= est_subcarrier;
    accept_power_q <= est_power;
  end

  // threshold compare
  logic                  compare_valid_q;
  logic [2:0]            compare_subcarrier_q;
  logic [THRESHOLDS-1:0] above_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= accept_q;
    end
  end

  always_ff @(posedge clk) begin
    compare_subcarrier_q <= accept_subcarrier_q;
    for (int k = 0; k < THRESHOLDS; k++) begin
      above_q[k] <= (accept_power_q >= thresholds[k*POWER_BITS +: POWER_BITS]);
    end
  end

  // bin lookup
  logic [2:0]             bin;
  logic                   lookup_valid_q;
  logic [2:0]             lookup_subcarrier_q;
  logic [TARGET_BITS-1:0] lookup_target_q;

  always_comb begin
    bin = 3'd0;
    for (int k = 0; k < THRESHOLDS; k++) begin
      bin = bin + 3'(above_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= compare_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    lookup_subcarrier_q <= compare_subcarrier_q;
    lookup_target_q <= bin_targets[bin*TARGET_BITS +: TARGET_BITS];
  end

  // target table
  logic [PARTITIONS-1:0]  host_hit;
  logic [PARTITIONS-1:0]  estimate_hit;
  logic [PARTITIONS-1:0]  written;
  logic [PARTITIONS-1:0]  table_valid_q;
  logic [TARGET_BITS-1:0] table_target_q [PARTITIONS];

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      host_hit[p] = host_write[p];
      estimate_hit[p] = lookup_valid_q && (lookup_subcarrier_q == 3'(p));
    end
    written = host_hit | estimate_hit;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rst_n) begin
        table_valid_q[p] <= 1'b0;
      end else if (host_hit[p] || estimate_hit[p]) begin
        table_valid_q[p] <= 1'b1;
      end
    end
  end

  // The targets themselves have no reset, because the reset would reach over a hundred flops on
  // the table's critical write path. An entry is only used or reported while its valid bit is set.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (host_hit[p]) begin
        table_target_q[p] <= host_targets[p*TARGET_BITS +: TARGET_BITS];
      end else if (estimate_hit[p]) begin
        table_target_q[p] <= lookup_target_q;
      end
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : pack_entry
    assign table_entries[p*(TARGET_BITS+1) +: TARGET_BITS+1] = table_valid_q[p] ? {1'b1, table_target_q[p]} : '0;
  end

  // broadcast selection
  logic [PARTITIONS-1:0] dirty_q;
  logic [2:0]            change_last_q;
  logic [2:0]            refresh_last_q;
  logic                  refresh_turn_q;
  logic                  change_found;
  logic [2:0]            change_index;
  logic                  refresh_found;
  logic [2:0]            refresh_index;
  logic                  take_refresh;
  logic [PARTITIONS-1:0] change_mask;
  logic [PARTITIONS-1:0] later_dirty;
  logic [PARTITIONS-1:0] later_valid;
  logic [2:0]            first_dirty;
  logic [2:0]            first_later_dirty;
  logic [2:0]            first_valid;
  logic [2:0]            first_later;

  always_comb begin
    // next changed entry after the last change sent, else the first one
    for (int p = 0; p < PARTITIONS; p++) begin
      later_dirty[p] = dirty_q[p] && (3'(p) > change_last_q);
    end
    first_dirty = 3'd0;
    first_later_dirty = 3'd0;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (dirty_q[p]) begin
        first_dirty = 3'(p);
      end
      if (later_dirty[p]) begin
        first_later_dirty = 3'(p);
      end
    end
    change_found = |dirty_q;
    change_index = (|later_dirty) ? first_later_dirty : first_dirty;

    // next valid entry after the last one refreshed, else the first valid one
    for (int p = 0; p < PARTITIONS; p++) begin
      later_valid[p] = table_valid_q[p] && (3'(p) > refresh_last_q);
    end
    first_valid = 3'd0;
    first_later = 3'd0;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (table_valid_q[p]) begin
        first_valid = 3'(p);
      end
      if (later_valid[p]) begin
        first_later = 3'(p);
      end
    end
    refresh_found = |table_valid_q;
    refresh_index = (|later_valid) ? first_later : first_valid;

    take_refresh = refresh_found && (!change_found || refresh_turn_q);
    change_mask = (change_found && !take_refresh) ? (PARTITIONS'(1) << change_index) : '0;
  end

  logic       select_valid_q;
  logic [2:0] select_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_q <= '0;
      change_last_q <= 3'd0;
      refresh_last_q <= 3'd0;
      refresh_turn_q <= 1'b0;
      select_valid_q <= 1'b0;
    end else begin
      dirty_q <= (dirty_q & ~change_mask) | written;
      select_valid_q <= change_found | refresh_found;
      refresh_turn_q <= change_found && !take_refresh;
      if (take_refresh) begin
        refresh_last_q <= refresh_index;
      end else if (change_found) begin
        change_last_q <= change_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    select_index_q <= take_refresh ? refresh_index : change_index;
  end

  // broadcast head, read from the table a cycle after selection so it carries the newest value
  logic                   head_valid_q;
  logic [2:0]             head_subcarrier_q;
  logic [TARGET_BITS-1:0] head_target_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= select_valid_q & table_valid_q[select_index_q];
    end
  end

  always_ff @(posedge clk) begin
    head_subcarrier_q <= select_index_q;
    head_target_q <= table_target_q[select_index_q];
  end

  assign broadcast_valid = head_valid_q;
  assign broadcast_subcarrier = head_subcarrier_q;
  assign broadcast_target = head_target_q;

endmodule
