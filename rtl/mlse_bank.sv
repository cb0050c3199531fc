// Detector bank top.
// The west block holds the AHB-Lite register file in the fabric domain, the two clock-domain crossings,
// and the core control and target unit, which feed the partitions through the reset and broadcast
// pipelines along the north strip. Samples reach each partition through one register stage at its pins,
// and decisions leave through two collection stages, with status gathered back west along the south strip.
module mlse_bank
  import mlse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  // equalizer samples
  input  logic [2:0]             eq_count_0,
  input  logic [47:0]            eq_data_0,
  input  logic [2:0]             eq_count_1,
  input  logic [47:0]            eq_data_1,
  input  logic [2:0]             eq_count_2,
  input  logic [47:0]            eq_data_2,
  input  logic [2:0]             eq_count_3,
  input  logic [47:0]            eq_data_3,
  input  logic [2:0]             eq_count_4,
  input  logic [47:0]            eq_data_4,
  input  logic [2:0]             eq_count_5,
  input  logic [47:0]            eq_data_5,
  input  logic [2:0]             eq_count_6,
  input  logic [47:0]            eq_data_6,
  input  logic [2:0]             eq_count_7,
  input  logic [47:0]            eq_data_7,

  // estimate link
  input  logic                   est_valid,
  output logic                   est_ready,
  input  logic [2:0]             est_subcarrier,
  input  logic [11:0]            est_power,

  // decisions
  output logic                   dec_valid_0,
  output logic [15:0]            dec_symbols_0,
  output logic                   dec_valid_1,
  output logic [15:0]            dec_symbols_1,
  output logic                   dec_valid_2,
  output logic [15:0]            dec_symbols_2,
  output logic                   dec_valid_3,
  output logic [15:0]            dec_symbols_3,
  output logic                   dec_valid_4,
  output logic [15:0]            dec_symbols_4,
  output logic                   dec_valid_5,
  output logic [15:0]            dec_symbols_5,
  output logic                   dec_valid_6,
  output logic [15:0]            dec_symbols_6,
  output logic                   dec_valid_7,
  output logic [15:0]            dec_symbols_7,

  // AHB-Lite
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp
);

  localparam int TABLE_BITS = PARTITIONS * (TARGET_BITS + 1);
  localparam int STATUS_BITS = 2 * PARTITIONS + 1 + TABLE_BITS;
  localparam int CONFIG_BITS = PARTITIONS + THRESHOLDS * POWER_BITS + BINS * TARGET_BITS + 1
                                + PARTITIONS * (1 + TARGET_BITS);

  // reset synchronizers
  // Each raw reset is synchronized in its own domain and in the other one, so either reset clears
  // both ends of every handshake.
  logic core_reset_n;
  logic core_fabric_reset_n;
  logic fabric_reset_n;
  logic fabric_core_reset_n;

  mlse_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_raw (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  mlse_reset_sync u_core_fabric_reset_sync (
    .clk       (clk),
    .rst_n_raw (hresetn),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rst_n_out (core_fabric_reset_n)
  );

  mlse_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_n_raw (hresetn),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rst_n_out (fabric_reset_n)
  );

  mlse_reset_sync u_fabric_core_reset_sync (
    .clk       (hclk),
    .rst_n_raw (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rst_n_out (fabric_core_reset_n)
  );

  // register file
  logic                             fabric_link_rst_n;
  logic                             config_launch;
  logic                             config_busy;
  logic [PARTITIONS-1:0]            host_enable;
  logic [THRESHOLDS*POWER_BITS-1:0] host_thresholds;
  logic [BINS*TARGET_BITS-1:0]      host_bin_targets;
  logic                             host_final;
  logic [PARTITIONS-1:0]            host_target_write;
  logic [PARTITIONS*TARGET_BITS-1:0] host_target_values;
  logic                             status_take;
  logic                             status_strobe;
  logic [STATUS_BITS-TABLE_BITS-1:0] status_captured;
  logic [PARTITIONS-1:0]            status_overflow;
  logic [PARTITIONS-1:0]            status_active;
  logic                             status_ready;
  logic [TABLE_BITS-1:0]            status_table;

  assign {status_ready, status_active, status_overflow} = status_captured;

  mlse_register_file u_register_file (
    .hclk                     (hclk),
    .reset_n                  (fabric_reset_n),
    .core_reset_n             (fabric_core_reset_n),
    .link_rst_n               (fabric_link_rst_n),
    .hsel                     (hsel),
    .haddr                    (haddr),
    .htrans                   (htrans),
    .hwrite                   (hwrite),
    .hsize                    (hsize),
    .hwdata                   (hwdata),
    .hready                   (hready),
    .hreadyout                (hreadyout),
    .hrdata                   (hrdata),
    .hresp                    (hresp),
    .config_launch            (config_launch),
    .config_busy              (config_busy),
    .config_enable            (host_enable),
    .config_thresholds        (host_thresholds),
    .config_bin_targets       (host_bin_targets),
    .config_final             (host_final),
    .config_target_write      (host_target_write),
    .config_target_values     (host_target_values),
    .status_take              (status_take),
    .status_strobe            (status_strobe),
    .status_overflow          (status_overflow),
    .status_active            (status_active),
    .status_ready             (status_ready),
    .status_table             (status_table)
  );

  // configuration crossing
  logic                             core_link_rst_n;
  logic [CONFIG_BITS-1:0]           config_captured;
  logic                             config_strobe;
  logic [PARTITIONS-1:0]            config_enable;
  logic [THRESHOLDS*POWER_BITS-1:0] config_thresholds;
  logic [BINS*TARGET_BITS-1:0]      config_bin_targets;
  logic                             config_final;
  logic [PARTITIONS-1:0]            config_target_write;
  logic [PARTITIONS*TARGET_BITS-1:0] config_target_values;

  mlse_handshake #(
    .WIDTH (CONFIG_BITS)
  ) u_config_crossing (
    .send_clk       (hclk),
    .send_rst_n     (fabric_link_rst_n),
    .send_launch    (config_launch),
    .send_data      ({host_target_values, host_target_write, host_final,
                      host_bin_targets, host_thresholds, host_enable}),
    .send_busy      (config_busy),
    .receive_clk    (clk),
    .receive_rst_n  (core_link_rst_n),
    .receive_data   (config_captured),
    /* verilator lint_off PINCONNECTEMPTY */
    .receive_take   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .receive_strobe (config_strobe)
  );

  assign {config_target_values, config_target_write, config_final,
          config_bin_targets, config_thresholds, config_enable} = config_captured;

  // core control
  logic                   ready_rst_n;
  logic                   target_ready;
  logic                   table_rst_n;
  logic [PARTITIONS-1:0]  enable;
  logic                   loaded;
  logic [PARTITIONS-1:0]  overflow;
  logic [PARTITIONS-1:0]  active;
  logic [TABLE_BITS-1:0]  table_entries;
  logic                   status_busy;
  logic                   status_launch;
  logic [STATUS_BITS-1:0] status_data;

  mlse_core_control u_core_control (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .fabric_reset_n  (core_fabric_reset_n),
    .ready_rst_n     (ready_rst_n),
    .link_rst_n      (core_link_rst_n),
    .table_rst_n     (table_rst_n),
    .config_strobe   (config_strobe),
    .config_final    (config_final),
    .config_enable   (config_enable),
    .enable          (enable),
    .loaded          (loaded),
    .overflow_pulses (overflow),
    .active          (active),
    .ready           (target_ready),
    .table_entries   (table_entries),
    .status_busy     (status_busy),
    .status_launch   (status_launch),
    .status_data     (status_data)
  );

  // status crossing
  // The table part of the snapshot is captured by the register file, on the same edge as the rest.
  mlse_handshake #(
    .WIDTH (STATUS_BITS - TABLE_BITS)
  ) u_status_crossing (
    .send_clk       (clk),
    .send_rst_n     (core_link_rst_n),
    .send_launch    (status_launch),
    .send_data      (status_data[STATUS_BITS-TABLE_BITS-1:0]),
    .send_busy      (status_busy),
    .receive_clk    (hclk),
    .receive_rst_n  (fabric_link_rst_n),
    .receive_data   (status_captured),
    .receive_take   (status_take),
    .receive_strobe (status_strobe)
  );

  assign status_table = status_data[STATUS_BITS-1 -: TABLE_BITS];

  // target unit
  // est_ready follows the raw core reset as well, so it is low from the moment rst_n falls. The
  // target unit's own ready flop falls only once the reset has passed its synchronizer, and an
  // estimate that it takes in those cycles is flushed by the table's reset.
  logic                   head_valid;
  logic [2:0]             head_subcarrier;
  logic [TARGET_BITS-1:0] head_target;

  mlse_target_unit u_target_unit (
    .clk                  (clk),
    .rst_n                (table_rst_n),
    .ready_rst_n          (ready_rst_n),
    .loaded               (loaded),
    .est_valid            (est_valid),
    .est_ready            (target_ready),
    .est_subcarrier       (est_subcarrier),
    .est_power            (est_power),
    .thresholds           (config_thresholds),
    .bin_targets          (config_bin_targets),
    .host_write           (config_strobe ? config_target_write : '0),
    .host_targets         (config_target_values),
    .table_entries        (table_entries),
    .broadcast_valid      (head_valid),
    .broadcast_subcarrier (head_subcarrier),
    .broadcast_target     (head_target)
  );

  assign est_ready = target_ready & rst_n;

  // north strip
  logic [PARTITIONS-1:0]                  partition_rst_n;
  logic [PARTITIONS-1:0]                  partition_bank_rst_n;
  logic [PARTITIONS-1:0]                  target_valid;
  logic [PARTITIONS-1:0][TARGET_BITS-1:0] target;

  mlse_reset_pipeline u_reset_pipeline (
    .clk                  (clk),
    .core_rst_n           (table_rst_n),
    .enable               (enable),
    .partition_rst_n      (partition_rst_n),
    .partition_bank_rst_n (partition_bank_rst_n)
  );

  mlse_broadcast_pipeline u_broadcast_pipeline (
    .clk             (clk),
    .head_valid      (head_valid),
    .head_subcarrier (head_subcarrier),
    .head_target     (head_target),
    .target_valid    (target_valid),
    .target          (target)
  );

  // south strip
  logic [PARTITIONS-1:0] partition_overflow;
  logic [PARTITIONS-1:0] partition_active;

  mlse_status_pipeline u_status_pipeline (
    .clk                (clk),
    .partition_rst_n    (partition_rst_n),
    .partition_overflow (partition_overflow),
    .partition_active   (partition_active),
    .overflow           (overflow),
    .active             (active)
  );

  // scan
  // Each top chain threads one partition chain for now. The west block's two chains pass nothing
  // until the chains are stitched.
  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PARTITION_CHAINS] = '0;

  // partition 0
  logic [2:0]  sample_count_0;
  logic [47:0] sample_data_0;
  logic        partition_dec_valid_0;
  logic [15:0] partition_dec_symbols_0;

  mlse_sample_stage u_sample_stage_0 (
    .clk       (clk),
    .count_in  (eq_count_0),
    .data_in   (eq_data_0),
    .count_out (sample_count_0),
    .data_out  (sample_data_0)
  );

  mlse_detector u_detector_0 (
    .clk           (clk),
    .rst_n         (partition_rst_n[0]),
    .bank_rst_n    (partition_bank_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out      (scan_out[0*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .in_count      (sample_count_0),
    .in_data       (sample_data_0),
    .tgt_valid     (target_valid[0]),
    .tgt_tap1      (target[0][5:0]),
    .tgt_tap2      (target[0][11:6]),
    .tgt_mem2      (target[0][12]),
    .dec_valid     (partition_dec_valid_0),
    .dec_symbols   (partition_dec_symbols_0),
    .stat_overflow (partition_overflow[0]),
    .stat_active   (partition_active[0])
  );

  mlse_decision_collect u_collect_0 (
    .clk         (clk),
    .enable      (partition_rst_n[0]),
    .valid_in    (partition_dec_valid_0),
    .symbols_in  (partition_dec_symbols_0),
    .valid_out   (dec_valid_0),
    .symbols_out (dec_symbols_0)
  );

  // partition 1
  logic [2:0]  sample_count_1;
  logic [47:0] sample_data_1;
  logic        partition_dec_valid_1;
  logic [15:0] partition_dec_symbols_1;

  mlse_sample_stage u_sample_stage_1 (
    .clk       (clk),
    .count_in  (eq_count_1),
    .data_in   (eq_data_1),
    .count_out (sample_count_1),
    .data_out  (sample_data_1)
  );

  mlse_detector u_detector_1 (
    .clk           (clk),
    .rst_n         (partition_rst_n[1]),
    .bank_rst_n    (partition_bank_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out      (scan_out[1*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .in_count      (sample_count_1),
    .in_data       (sample_data_1),
    .tgt_valid     (target_valid[1]),
    .tgt_tap1      (target[1][5:0]),
    .tgt_tap2      (target[1][11:6]),
    .tgt_mem2      (target[1][12]),
    .dec_valid     (partition_dec_valid_1),
    .dec_symbols   (partition_dec_symbols_1),
    .stat_overflow (partition_overflow[1]),
    .stat_active   (partition_active[1])
  );

  mlse_decision_collect u_collect_1 (
    .clk         (clk),
    .enable      (partition_rst_n[1]),
    .valid_in    (partition_dec_valid_1),
    .symbols_in  (partition_dec_symbols_1),
    .valid_out   (dec_valid_1),
    .symbols_out (dec_symbols_1)
  );

  // partition 2
  logic [2:0]  sample_count_2;
  logic [47:0] sample_data_2;
  logic        partition_dec_valid_2;
  logic [15:0] partition_dec_symbols_2;

  mlse_sample_stage u_sample_stage_2 (
    .clk       (clk),
    .count_in  (eq_count_2),
    .data_in   (eq_data_2),
    .count_out (sample_count_2),
    .data_out  (sample_data_2)
  );

  mlse_detector u_detector_2 (
    .clk           (clk),
    .rst_n         (partition_rst_n[2]),
    .bank_rst_n    (partition_bank_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out      (scan_out[2*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .in_count      (sample_count_2),
    .in_data       (sample_data_2),
    .tgt_valid     (target_valid[2]),
    .tgt_tap1      (target[2][5:0]),
    .tgt_tap2      (target[2][11:6]),
    .tgt_mem2      (target[2][12]),
    .dec_valid     (partition_dec_valid_2),
    .dec_symbols   (partition_dec_symbols_2),
    .stat_overflow (partition_overflow[2]),
    .stat_active   (partition_active[2])
  );

  mlse_decision_collect u_collect_2 (
    .clk         (clk),
    .enable      (partition_rst_n[2]),
    .valid_in    (partition_dec_valid_2),
    .symbols_in  (partition_dec_symbols_2),
    .valid_out   (dec_valid_2),
    .symbols_out (dec_symbols_2)
  );

  // partition 3
  logic [2:0]  sample_count_3;
  logic [47:0] sample_data_3;
  logic        partition_dec_valid_3;
  logic [15:0] partition_dec_symbols_3;

  mlse_sample_stage u_sample_stage_3 (
    .clk       (clk),
    .count_in  (eq_count_3),
    .data_in   (eq_data_3),
    .count_out (sample_count_3),
    .data_out  (sample_data_3)
  );

  mlse_detector u_detector_3 (
    .clk           (clk),
    .rst_n         (partition_rst_n[3]),
    .bank_rst_n    (partition_bank_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out      (scan_out[3*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .in_count      (sample_count_3),
    .in_data       (sample_data_3),
    .tgt_valid     (target_valid[3]),
    .tgt_tap1      (target[3][5:0]),
    .tgt_tap2      (target[3][11:6]),
    .tgt_mem2      (target[3][12]),
    .dec_valid     (partition_dec_valid_3),
    .dec_symbols   (partition_dec_symbols_3),
    .stat_overflow (partition_overflow[3]),
    .stat_active   (partition_active[3])
  );

  mlse_decision_collect u_collect_3 (
    .clk         (clk),
    .enable      (partition_rst_n[3]),
    .valid_in    (partition_dec_valid_3),
    .symbols_in  (partition_dec_symbols_3),
    .valid_out   (dec_valid_3),
    .symbols_out (dec_symbols_3)
  );

  // partition 4
  logic [2:0]  sample_count_4;
  logic [47:0] sample_data_4;
  logic        partition_dec_valid_4;
  logic [15:0] partition_dec_symbols_4;

  mlse_sample_stage u_sample_stage_4 (
    .clk       (clk),
    .count_in  (eq_count_4),
    .data_in   (eq_data_4),
    .count_out (sample_count_4),
    .data_out  (sample_data_4)
  );

  mlse_detector u_detector_4 (
    .clk           (clk),
    .rst_n         (partition_rst_n[4]),
    .bank_rst_n    (partition_bank_rst_n[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out      (scan_out[4*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .in_count      (sample_count_4),
    .in_data       (sample_data_4),
    .tgt_valid     (target_valid[4]),
    .tgt_tap1      (target[4][5:0]),
    .tgt_tap2      (target[4][11:6]),
    .tgt_mem2      (target[4][12]),
    .dec_valid     (partition_dec_valid_4),
    .dec_symbols   (partition_dec_symbols_4),
    .stat_overflow (partition_overflow[4]),
    .stat_active   (partition_active[4])
  );

  mlse_decision_collect u_collect_4 (
    .clk         (clk),
    .enable      (partition_rst_n[4]),
    .valid_in    (partition_dec_valid_4),
    .symbols_in  (partition_dec_symbols_4),
    .valid_out   (dec_valid_4),
    .symbols_out (dec_symbols_4)
  );

  // partition 5
  logic [2:0]  sample_count_5;
  logic [47:0] sample_data_5;
  logic        partition_dec_valid_5;
  logic [15:0] partition_dec_symbols_5;

  mlse_sample_stage u_sample_stage_5 (
    .clk       (clk),
    .count_in  (eq_count_5),
    .data_in   (eq_data_5),
    .count_out (sample_count_5),
    .data_out  (sample_data_5)
  );

  mlse_detector u_detector_5 (
    .clk           (clk),
    .rst_n         (partition_rst_n[5]),
    .bank_rst_n    (partition_bank_rst_n[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out      (scan_out[5*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .in_count      (sample_count_5),
    .in_data       (sample_data_5),
    .tgt_valid     (target_valid[5]),
    .tgt_tap1      (target[5][5:0]),
    .tgt_tap2      (target[5][11:6]),
    .tgt_mem2      (target[5][12]),
    .dec_valid     (partition_dec_valid_5),
    .dec_symbols   (partition_dec_symbols_5),
    .stat_overflow (partition_overflow[5]),
    .stat_active   (partition_active[5])
  );

  mlse_decision_collect u_collect_5 (
    .clk         (clk),
    .enable      (partition_rst_n[5]),
    .valid_in    (partition_dec_valid_5),
    .symbols_in  (partition_dec_symbols_5),
    .valid_out   (dec_valid_5),
    .symbols_out (dec_symbols_5)
  );

  // partition 6
  logic [2:0]  sample_count_6;
  logic [47:0] sample_data_6;
  logic        partition_dec_valid_6;
  logic [15:0] partition_dec_symbols_6;

  mlse_sample_stage u_sample_stage_6 (
    .clk       (clk),
    .count_in  (eq_count_6),
    .data_in   (eq_data_6),
    .count_out (sample_count_6),
    .data_out  (sample_data_6)
  );

  mlse_detector u_detector_6 (
    .clk           (clk),
    .rst_n         (partition_rst_n[6]),
    .bank_rst_n    (partition_bank_rst_n[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[6*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out      (scan_out[6*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .in_count      (sample_count_6),
    .in_data       (sample_data_6),
    .tgt_valid     (target_valid[6]),
    .tgt_tap1      (target[6][5:0]),
    .tgt_tap2      (target[6][11:6]),
    .tgt_mem2      (target[6][12]),
    .dec_valid     (partition_dec_valid_6),
    .dec_symbols   (partition_dec_symbols_6),
    .stat_overflow (partition_overflow[6]),
    .stat_active   (partition_active[6])
  );

  mlse_decision_collect u_collect_6 (
    .clk         (clk),
    .enable      (partition_rst_n[6]),
    .valid_in    (partition_dec_valid_6),
    .symbols_in  (partition_dec_symbols_6),
    .valid_out   (dec_valid_6),
    .symbols_out (dec_symbols_6)
  );

  // partition 7
  logic [2:0]  sample_count_7;
  logic [47:0] sample_data_7;
  logic        partition_dec_valid_7;
  logic [15:0] partition_dec_symbols_7;

  mlse_sample_stage u_sample_stage_7 (
    .clk       (clk),
    .count_in  (eq_count_7),
    .data_in   (eq_data_7),
    .count_out (sample_count_7),
    .data_out  (sample_data_7)
  );

  mlse_detector u_detector_7 (
    .clk           (clk),
    .rst_n         (partition_rst_n[7]),
    .bank_rst_n    (partition_bank_rst_n[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out      (scan_out[7*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .in_count      (sample_count_7),
    .in_data       (sample_data_7),
    .tgt_valid     (target_valid[7]),
    .tgt_tap1      (target[7][5:0]),
    .tgt_tap2      (target[7][11:6]),
    .tgt_mem2      (target[7][12]),
    .dec_valid     (partition_dec_valid_7),
    .dec_symbols   (partition_dec_symbols_7),
    .stat_overflow (partition_overflow[7]),
    .stat_active   (partition_active[7])
  );

  mlse_decision_collect u_collect_7 (
    .clk         (clk),
    .enable      (partition_rst_n[7]),
    .valid_in    (partition_dec_valid_7),
    .symbols_in  (partition_dec_symbols_7),
    .valid_out   (dec_valid_7),
    .symbols_out (dec_symbols_7)
  );

endmodule
