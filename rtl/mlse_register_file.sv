// AHB-Lite slave and register file in the fabric domain.
// Accesses are decoded in the data phase from address-phase flops without reset, so an access in the
// first cycle after hresetn rises is held with wait states until the registers have left reset.
// A write to a register that the core uses starts a configuration transfer and waits while another is
// pending or in flight, which keeps the register file stable as the held data of the crossing.
// After either reset the whole set is sent with the enables cleared and then with the real ones.
// While the core is in reset nothing crosses, so writes end at once and the reload carries them. The
// TARGET_P writes of a core reset are kept beside the copy of the target table, and each transfer of the
// reload carries all of them.
module mlse_register_file
  import mlse_pkg::*;
(
  input  logic                                hclk,
  input  logic                                reset_n,
  input  logic                                core_reset_n,
  output logic                                link_rst_n,

  // AHB-Lite
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                hsel,
  input  logic [11:0]                         haddr,
  input  logic [1:0]                          htrans,
  input  logic                                hwrite,
  input  logic [2:0]                          hsize,
  input  logic [31:0]                         hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                hready,
  output logic                                hreadyout,
  output logic [31:0]                         hrdata,
  output logic                                hresp,

  // configuration transfer
  output logic                                config_launch,
  input  logic                                config_busy,
  output logic [PARTITIONS-1:0]               config_enable,
  output logic [THRESHOLDS*POWER_BITS-1:0]    config_thresholds,
  output logic [BINS*TARGET_BITS-1:0]         config_bin_targets,
  output logic                                config_final,
  output logic [PARTITIONS-1:0]               config_target_write,
  output logic [PARTITIONS*TARGET_BITS-1:0]   config_target_values,

  // status transfer
  input  logic                                status_take,
  input  logic                                status_strobe,
  input  logic [PARTITIONS-1:0]               status_overflow,
  input  logic [PARTITIONS-1:0]               status_active,
  input  logic                                status_ready,
  input  logic [PARTITIONS*(TARGET_BITS+1)-1:0] status_table
);

  // word indices
  localparam logic [9:0] ID_INDEX = 10'd0;
  localparam logic [9:0] ENABLE_INDEX = 10'd1;
  localparam logic [9:0] STATUS_INDEX = 10'd2;
  localparam logic [9:0] THRESHOLD_INDEX = 10'd4;
  localparam logic [9:0] BIN_TARGET_INDEX = 10'd16;
  localparam logic [9:0] TARGET_INDEX = 10'd32;

  localparam logic [15:0] ID_CODE = 16'h4D4C;

  // staged resets
  logic regs_rst_n_q;
  logic link_rst_n_q;

  always_ff @(posedge hclk) begin
    regs_rst_n_q <= reset_n;
    link_rst_n_q <= reset_n & core_reset_n;
  end

  assign link_rst_n = link_rst_n_q;

  // address phase
  logic       phase_q;
  logic       write_q;
  logic       word_q;
  logic [9:0] index_q;

  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_q <= hsel & htrans[1];
      write_q <= hwrite;
      word_q <= (hsize == 3'b010);
      index_q <= haddr[11:2];
    end
  end

  // data phase decode
  logic is_enable;
  logic is_status;
  logic is_target;
  logic [THRESHOLDS-1:0] is_threshold;
  logic [BINS-1:0] is_bin_target;
  logic is_config;

  always_comb begin
    is_enable = (index_q == ENABLE_INDEX);
    is_status = (index_q == STATUS_INDEX);
    is_target = (index_q[9:3] == TARGET_INDEX[9:3]);
    for (int k = 0; k < THRESHOLDS; k++) begin
      is_threshold[k] = (index_q == THRESHOLD_INDEX + 10'(k));
    end
    for (int j = 0; j < BINS; j++) begin
      is_bin_target[j] = (index_q == BIN_TARGET_INDEX + 10'(j));
    end
    is_config = is_enable | is_target | (|is_threshold) | (|is_bin_target);
  end

  // wait states
  // A data phase that has waited three cycles in reset cannot be an access made after hresetn rose,
  // because the synchronizer releases within three cycles, so it is dropped. This clears a phase left
  // over from a random power-up state. A phase caught by reset entry ends at once and writes nothing.
  logic [1:0] reset_wait_q;
  logic       leaving_reset;
  logic       config_idle;
  logic       config_wait;
  logic       target_write_q;
  logic       served;
  logic       write_enable;

  assign leaving_reset = phase_q & ~regs_rst_n_q & (reset_wait_q != 2'd3);
  assign config_wait = phase_q & write_q & word_q & is_config & regs_rst_n_q & reset_n & link_rst_n_q
                       & (~config_idle | is_target & target_write_q);
  assign served = phase_q & regs_rst_n_q & reset_n & ~config_wait;
  assign write_enable = served & write_q & word_q;

  always_ff @(posedge hclk) begin
    if (phase_q & ~regs_rst_n_q) begin
      reset_wait_q <= reset_wait_q + 2'd1;
    end else begin
      reset_wait_q <= 2'd0;
    end
  end

  assign hreadyout = ~(leaving_reset | config_wait);
  assign hresp = 1'b0;

  // control registers
  logic [PARTITIONS-1:0] enable_q;
  logic [POWER_BITS-1:0] threshold_q [THRESHOLDS];
  logic [TARGET_BITS-1:0] bin_target_q [BINS];
  logic [TARGET_BITS-1:0] write_target;

  assign write_target = {hwdata[16], hwdata[13:8], hwdata[5:0]};

  always_ff @(posedge hclk) begin
    if (!regs_rst_n_q) begin
      enable_q <= '0;
      for (int k = 0; k < THRESHOLDS; k++) begin
        threshold_q[k] <= POWER_BITS'(512 * (k + 1));
      end
      for (int j = 0; j < BINS; j++) begin
        bin_target_q[j] <= '0;
      end
    end else if (write_enable) begin
      if (is_enable) begin
        enable_q <= hwdata[PARTITIONS-1:0];
      end
      for (int k = 0; k < THRESHOLDS; k++) begin
        if (is_threshold[k]) begin
          threshold_q[k] <= hwdata[POWER_BITS-1:0];
        end
      end
      for (int j = 0; j < BINS; j++) begin
        if (is_bin_target[j]) begin
          bin_target_q[j] <= write_target;
        end
      end
    end
  end

  // target write fields, held with the transfer
  logic [2:0]             target_subcarrier_q;
  logic [TARGET_BITS-1:0] target_value_q;

  always_ff @(posedge hclk) begin
    if (write_enable && is_target && link_rst_n_q) begin
      target_subcarrier_q <= index_q[2:0];
      target_value_q <= write_target;
    end
  end

  // table as last reported
  logic [PARTITIONS-1:0]  table_valid_q;
  logic [TARGET_BITS-1:0] table_target_q [PARTITIONS];
  logic                   table_captured_q;

  always_ff @(posedge hclk) begin
    if (status_take) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        table_valid_q[p] <= status_table[p*(TARGET_BITS+1) + TARGET_BITS];
        table_target_q[p] <= status_table[p*(TARGET_BITS+1) +: TARGET_BITS];
      end
    end
  end

  always_ff @(posedge hclk) begin
    table_captured_q <= status_take;
  end

  // target writes of a core reset
  logic [PARTITIONS-1:0]  held_q;
  logic [TARGET_BITS-1:0] held_target_q [PARTITIONS];

  always_ff @(posedge hclk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (write_enable && is_target && !link_rst_n_q && index_q[2:0] == 3'(p)) begin
        held_target_q[p] <= write_target;
      end
    end
  end

  // configuration transfers
  logic pending_q;
  logic in_flight_q;
  logic final_q;
  logic launch;

  assign config_idle = ~pending_q & ~in_flight_q & ~(|held_q);
  assign launch = pending_q & ~in_flight_q & ~config_busy;

  always_ff @(posedge hclk) begin
    if (!link_rst_n_q) begin
      pending_q <= 1'b1;
      in_flight_q <= 1'b0;
      final_q <= 1'b0;
    end else begin
      if (launch) begin
        pending_q <= 1'b0;
        in_flight_q <= 1'b1;
      end else if (in_flight_q && !config_busy) begin
        in_flight_q <= 1'b0;
        if (!final_q) begin
          final_q <= 1'b1;
          pending_q <= 1'b1;
        end
      end
      if (write_enable && is_config) begin
        pending_q <= 1'b1;
      end
    end
  end

  // Release of the target writes
  // The end of a reload's final transfer is not proof that its writes stay in the table: the core may
  // already be in reset, which this side sees up to three hclk edges late, and then empties the table.
  // After a reload the writes are kept for three more cycles with core_reset_n high, which covers any
  // reset that began before est_ready rose, and a reset meanwhile sends them again. A write outside a
  // reload is let go once its transfer has ended.
  logic       reload_q;
  logic       sent_q;
  logic [1:0] settle_q;
  logic       release_writes;

  // A TARGET write taken with the link up waits for every write that a reload carried, so it starts a
  // write of its own outside the reload.
  always_ff @(posedge hclk) begin
    if (!link_rst_n_q) begin
      reload_q <= 1'b1;
    end else if (release_writes || (write_enable && is_target)) begin
      reload_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!link_rst_n_q || (write_enable && is_target)) begin
      sent_q <= 1'b0;
    end else if (in_flight_q && !config_busy && final_q) begin
      sent_q <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!sent_q || !core_reset_n) begin
      settle_q <= 2'd0;
    end else if (settle_q != 2'd3) begin
      settle_q <= settle_q + 2'd1;
    end
  end

  assign release_writes = sent_q & core_reset_n & (~reload_q | settle_q == 2'd2);

  always_ff @(posedge hclk) begin
    if (!regs_rst_n_q) begin
      target_write_q <= 1'b0;
    end else if (write_enable && is_target && link_rst_n_q) begin
      target_write_q <= 1'b1;
    end else if (release_writes) begin
      target_write_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!regs_rst_n_q) begin
        held_q[p] <= 1'b0;
      end else if (write_enable && is_target && !link_rst_n_q && index_q[2:0] == 3'(p)) begin
        held_q[p] <= 1'b1;
      end else if (release_writes) begin
        held_q[p] <= 1'b0;
      end
    end
  end

  // Every transfer of a reload carries all held writes at once, and the last write taken outside a reset
  // until a final transfer has carried it. A held write wins over that one for the same entry.
  logic single_waiting;

  assign single_waiting = target_write_q & ~sent_q;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      config_target_write[p] = held_q[p] | (single_waiting & (target_subcarrier_q == 3'(p)));
      config_target_values[p*TARGET_BITS +: TARGET_BITS] = held_q[p] ? held_target_q[p] : target_value_q;
    end
  end

  assign config_launch = launch;
  assign config_enable = enable_q;
  assign config_final = final_q;

  for (genvar k = 0; k < THRESHOLDS; k++) begin : pack_threshold
    assign config_thresholds[k*POWER_BITS +: POWER_BITS] = threshold_q[k];
  end

  for (genvar j = 0; j < BINS; j++) begin : pack_bin_target
    assign config_bin_targets[j*TARGET_BITS +: TARGET_BITS] = bin_target_q[j];
  end

  // status from the core
  logic status_valid_q;
  logic [PARTITIONS-1:0] overflow_q;
  logic [PARTITIONS-1:0] overflow_clear;

  always_ff @(posedge hclk) begin
    if (!link_rst_n_q) begin
      status_valid_q <= 1'b0;
    end else if (table_captured_q) begin
      status_valid_q <= 1'b1;
    end
  end

  // a new overflow wins over a clear in the same cycle
  assign overflow_clear = (write_enable && is_status) ? hwdata[PARTITIONS-1:0] : '0;

  always_ff @(posedge hclk) begin
    if (!regs_rst_n_q) begin
      overflow_q <= '0;
    end else begin
      overflow_q <= (overflow_q & ~overflow_clear) | (status_strobe ? status_overflow : '0);
    end
  end

  // read data
  logic [31:0] read_word;
  logic [TARGET_BITS-1:0] table_target;

  assign table_target = table_target_q[index_q[2:0]];

  always_comb begin
    read_word = '0;
    if (index_q == ID_INDEX) begin
      read_word = {ID_CODE, VERSION, 8'(ENGINES)};
    end
    if (is_enable) begin
      read_word[PARTITIONS-1:0] = enable_q;
    end
    if (is_status) begin
      read_word[7:0] = overflow_q;
      read_word[15:8] = status_valid_q ? status_active : '0;
      read_word[16] = status_valid_q & status_ready;
    end
    for (int k = 0; k < THRESHOLDS; k++) begin
      if (is_threshold[k]) begin
        read_word[POWER_BITS-1:0] = threshold_q[k];
      end
    end
    for (int j = 0; j < BINS; j++) begin
      if (is_bin_target[j]) begin
        read_word[5:0] = bin_target_q[j][5:0];
        read_word[13:8] = bin_target_q[j][11:6];
        read_word[16] = bin_target_q[j][12];
      end
    end
    if (is_target && status_valid_q) begin
      read_word[5:0] = table_target[5:0];
      read_word[13:8] = table_target[11:6];
      read_word[16] = table_target[12];
      read_word[31] = table_valid_q[index_q[2:0]];
    end
  end

  assign hrdata = (phase_q & ~write_q) ? read_word : '0;

endmodule
