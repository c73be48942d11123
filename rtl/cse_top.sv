// Karaganda-CSE engine top

module cse_top #(
  parameter int LANES = 16,
  parameter int SCAN_CHAINS = 48
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   smp_valid,
  input  logic [47:0]            smp_data,

  input  logic [519:0]           bus_in,
  output logic [519:0]           bus_out,

  output logic                   path_valid,
  input  logic                   path_ready,
  output logic [63:0]            path_data,

  output logic                   beam_valid,
  input  logic                   beam_ready,
  output logic [4:0]             beam_index,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [31:0]            ring_out_data,

  input  logic                   test_clk,
  input  logic                   test_mode,
  input  logic [3:0]             scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Clocks and resets
  logic [3:0] shift_clk;
  logic [3:0] group_clk;
  logic       ring_core_clk;
  logic       core_clk;
  logic       core_rst_n;
  logic       ring_core_rst_n;

  cse_clock_ctrl u_clock_ctrl (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .shift_clk     (shift_clk),
    .group_clk     (group_clk),
    .ring_core_clk (ring_core_clk)
  );

  // The layout moves each register from group 0 to the group of its stripe.
  assign core_clk = group_clk[0];

  cse_reset_sync u_reset_sync (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n),
    .rst_n     (core_rst_n)
  );

  cse_reset_sync u_ring_reset_sync (
    .clk       (ring_core_clk),
    .test_mode (test_mode),
    .rst_n_in  (ring_rst_n),
    .rst_n     (ring_core_rst_n)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Configuration and status
  logic [3:0]   cfg_pn_degree;
  logic [10:0]  cfg_pn_taps;
  logic [10:0]  cfg_pn_seed;
  logic [10:0]  cfg_period;
  logic [9:0]   cfg_span;
  logic         cfg_circular;
  logic [4:0]   cfg_average;
  logic [3:0]   cfg_scale;
  logic [15:0]  cfg_settle;
  logic [16:0]  cfg_threshold;
  logic [4:0]   cfg_max_paths;
  logic [1:0]   cfg_refine;
  logic [255:0] cfg_centre;
  logic         sweep_start;
  logic         sweep_continuous;

  logic         capture_active;
  logic         capture_done;
  logic         store_full;
  logic         extract_active;
  logic         paths_waiting;
  logic         table_busy;
  logic [4:0]   path_count;
  logic [7:0]   sweep_count;
  logic [15:0]  iter_max;

  // Ring node and registers
  logic         bus_request;
  logic         bus_write;
  logic [7:0]   bus_address;
  logic [31:0]  bus_write_data;
  logic         bus_reply;
  logic         bus_accepted;
  logic [31:0]  bus_read_data;

  logic         table_access;
  logic         table_access_write;
  logic         table_access_data;
  logic [31:0]  table_access_wdata;
  logic         table_access_done;
  logic         table_access_accepted;
  logic [31:0]  table_access_rdata;

  cse_ring_node u_ring_node (
    .ring_clk       (ring_core_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .bus_request    (bus_request),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_reply      (bus_reply),
    .bus_accepted   (bus_accepted),
    .bus_read_data  (bus_read_data)
  );

  cse_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .scan_enable           (scan_en[0]),
    .bus_request           (bus_request),
    .bus_write             (bus_write),
    .bus_address           (bus_address),
    .bus_write_data        (bus_write_data),
    .bus_reply             (bus_reply),
    .bus_accepted          (bus_accepted),
    .bus_read_data         (bus_read_data),
    .capture_active        (capture_active),
    .extract_active        (extract_active),
    .store_full            (store_full),
    .paths_waiting         (paths_waiting),
    .table_busy            (table_busy),
    .path_count            (path_count),
    .sweep_count           (sweep_count),
    .iter_max              (iter_max),
    .table_access          (table_access),
    .table_access_write    (table_access_write),
    .table_access_data     (table_access_data),
    .table_access_wdata    (table_access_wdata),
    .table_access_done     (table_access_done),
    .table_access_accepted (table_access_accepted),
    .table_access_rdata    (table_access_rdata),
    .cfg_pn_degree         (cfg_pn_degree),
    .cfg_pn_taps           (cfg_pn_taps),
    .cfg_pn_seed           (cfg_pn_seed),
    .cfg_period            (cfg_period),
    .cfg_span              (cfg_span),
    .cfg_circular          (cfg_circular),
    .cfg_average           (cfg_average),
    .cfg_scale             (cfg_scale),
    .cfg_settle            (cfg_settle),
    .cfg_threshold         (cfg_threshold),
    .cfg_max_paths         (cfg_max_paths),
    .cfg_refine            (cfg_refine),
    .cfg_centre            (cfg_centre),
    .sweep_start           (sweep_start),
    .sweep_continuous      (sweep_continuous)
  );

  // Capture
  logic                         cap_valid;
  logic                         cap_first;
  logic                         cap_last;
  logic [47:0]                  cap_pair;
  logic [LANES/2:0]             cap_chips;
  logic [6:0]                   cap_word;
  logic [4:0]                   cap_beam;
  logic                         cap_beam_last;
  logic                         dump_beam_end;

  cse_ingest #(
    .LANES (LANES)
  ) u_ingest (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_en[0]),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .beam_valid       (beam_valid),
    .beam_ready       (beam_ready),
    .beam_index       (beam_index),
    .cfg_pn_degree    (cfg_pn_degree),
    .cfg_pn_taps      (cfg_pn_taps),
    .cfg_pn_seed      (cfg_pn_seed),
    .cfg_period       (cfg_period),
    .cfg_span         (cfg_span),
    .cfg_average      (cfg_average),
    .cfg_settle       (cfg_settle),
    .sweep_start      (sweep_start),
    .sweep_continuous (sweep_continuous),
    .store_full       (store_full),
    .capture_active   (capture_active),
    .capture_done     (capture_done),
    .dump_beam_end    (dump_beam_end),
    .cap_valid        (cap_valid),
    .cap_first        (cap_first),
    .cap_last         (cap_last),
    .cap_pair         (cap_pair),
    .cap_chips        (cap_chips),
    .cap_word         (cap_word),
    .cap_beam         (cap_beam),
    .cap_beam_last    (cap_beam_last)
  );

  logic [LANES/16-1:0]          bc_first;
  logic [LANES/16-1:0]          bc_last;
  logic [LANES/16-1:0][12:0]    bc_sum_i;
  logic [LANES/16-1:0][12:0]    bc_sum_q;
  logic [LANES/16-1:0][12:0]    bc_diff_i;
  logic [LANES/16-1:0][12:0]    bc_diff_q;
  logic [LANES/16-1:0][8:0]     bc_chips;
  logic                         bc_window_end;
  logic [6:0]                   bc_window_word;
  logic [4:0]                   bc_window_beam;
  logic                         bc_window_beam_last;

  cse_broadcast #(
    .LANES (LANES)
  ) u_broadcast (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .cap_valid           (cap_valid),
    .cap_first           (cap_first),
    .cap_last            (cap_last),
    .cap_pair            (cap_pair),
    .cap_chips           (cap_chips),
    .cap_word            (cap_word),
    .cap_beam            (cap_beam),
    .cap_beam_last       (cap_beam_last),
    .bc_first            (bc_first),
    .bc_last             (bc_last),
    .bc_sum_i            (bc_sum_i),
    .bc_sum_q            (bc_sum_q),
    .bc_diff_i           (bc_diff_i),
    .bc_diff_q           (bc_diff_q),
    .bc_chips            (bc_chips),
    .bc_window_end       (bc_window_end),
    .bc_window_word      (bc_window_word),
    .bc_window_beam      (bc_window_beam),
    .bc_window_beam_last (bc_window_beam_last)
  );

  logic         dump_valid;
  logic [4:0]   dump_beam;
  logic [6:0]   dump_word;
  logic [127:0] dump_data;

  cse_lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_enable         (scan_en[0]),
    .cfg_scale           (cfg_scale),
    .cfg_span            (cfg_span),
    .bc_first            (bc_first),
    .bc_last             (bc_last),
    .bc_sum_i            (bc_sum_i),
    .bc_sum_q            (bc_sum_q),
    .bc_diff_i           (bc_diff_i),
    .bc_diff_q           (bc_diff_q),
    .bc_chips            (bc_chips),
    .bc_window_end       (bc_window_end),
    .bc_window_word      (bc_window_word),
    .bc_window_beam      (bc_window_beam),
    .bc_window_beam_last (bc_window_beam_last),
    .dump_valid          (dump_valid),
    .dump_beam           (dump_beam),
    .dump_word           (dump_word),
    .dump_data           (dump_data),
    .dump_beam_end       (dump_beam_end)
  );

  // Sweep store and extractor
  logic         search_read;
  logic [4:0]   search_beam;
  logic [3:0]   search_group;
  logic         search_last;
  logic         search_window;
  logic [8:0]   search_low;
  logic [8:0]   search_high;
  logic         search_result_valid;
  logic [4:0]   search_result_beam;
  logic [3:0]   search_result_group;
  logic         search_result_last;
  logic [159:0] search_candidates;

  logic         bin_read;
  logic [4:0]   bin_beam;
  logic [8:0]   bin_index;
  logic [2:0]   bin_tag;
  logic         bin_result_valid;
  logic [2:0]   bin_result_tag;
  logic [31:0]  bin_result_data;

  logic         cancel_read;
  logic [4:0]   cancel_beam;
  logic         cancel_even_valid;
  logic [6:0]   cancel_even_word;
  logic         cancel_odd_valid;
  logic [6:0]   cancel_odd_word;
  logic         cancel_last;
  logic [143:0] cancel_even_delta;
  logic [143:0] cancel_odd_delta;
  logic         cancel_last_written;

  logic         table_read;
  logic [7:0]   table_angle;
  logic [511:0] table_data;
  logic         table_data_valid;

  cse_store u_store (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_enable         (scan_en[0]),
    .cfg_span            (cfg_span),
    .dump_valid          (dump_valid),
    .dump_beam           (dump_beam),
    .dump_word           (dump_word),
    .dump_data           (dump_data),
    .search_read         (search_read),
    .search_beam         (search_beam),
    .search_group        (search_group),
    .search_last         (search_last),
    .search_window       (search_window),
    .search_low          (search_low),
    .search_high         (search_high),
    .search_result_valid (search_result_valid),
    .search_result_beam  (search_result_beam),
    .search_result_group (search_result_group),
    .search_result_last  (search_result_last),
    .search_candidates   (search_candidates),
    .bin_read            (bin_read),
    .bin_beam            (bin_beam),
    .bin_index           (bin_index),
    .bin_tag             (bin_tag),
    .bin_result_valid    (bin_result_valid),
    .bin_result_tag      (bin_result_tag),
    .bin_result_data     (bin_result_data),
    .cancel_read         (cancel_read),
    .cancel_beam         (cancel_beam),
    .cancel_even_valid   (cancel_even_valid),
    .cancel_even_word    (cancel_even_word),
    .cancel_odd_valid    (cancel_odd_valid),
    .cancel_odd_word     (cancel_odd_word),
    .cancel_last         (cancel_last),
    .cancel_even_delta   (cancel_even_delta),
    .cancel_odd_delta    (cancel_odd_delta),
    .cancel_last_written (cancel_last_written)
  );

  cse_extractor u_extractor (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_enable         (scan_en[0]),
    .cfg_span            (cfg_span),
    .cfg_circular        (cfg_circular),
    .cfg_threshold       (cfg_threshold),
    .cfg_max_paths       (cfg_max_paths),
    .cfg_refine          (cfg_refine),
    .cfg_centre          (cfg_centre),
    .capture_done        (capture_done),
    .table_read          (table_read),
    .table_angle         (table_angle),
    .table_data          (table_data),
    .table_data_valid    (table_data_valid),
    .table_busy          (table_busy),
    .store_full          (store_full),
    .extract_active      (extract_active),
    .paths_waiting       (paths_waiting),
    .path_count          (path_count),
    .sweep_count         (sweep_count),
    .iter_max            (iter_max),
    .path_valid          (path_valid),
    .path_ready          (path_ready),
    .path_data           (path_data),
    .search_read         (search_read),
    .search_beam         (search_beam),
    .search_group        (search_group),
    .search_last         (search_last),
    .search_window       (search_window),
    .search_low          (search_low),
    .search_high         (search_high),
    .search_result_valid (search_result_valid),
    .search_result_beam  (search_result_beam),
    .search_result_group (search_result_group),
    .search_result_last  (search_result_last),
    .search_candidates   (search_candidates),
    .bin_read            (bin_read),
    .bin_beam            (bin_beam),
    .bin_index           (bin_index),
    .bin_tag             (bin_tag),
    .bin_result_valid    (bin_result_valid),
    .bin_result_tag      (bin_result_tag),
    .bin_result_data     (bin_result_data),
    .cancel_read         (cancel_read),
    .cancel_beam         (cancel_beam),
    .cancel_even_valid   (cancel_even_valid),
    .cancel_even_word    (cancel_even_word),
    .cancel_odd_valid    (cancel_odd_valid),
    .cancel_odd_word     (cancel_odd_word),
    .cancel_last         (cancel_last),
    .cancel_even_delta   (cancel_even_delta),
    .cancel_odd_delta    (cancel_odd_delta),
    .cancel_last_written (cancel_last_written)
  );

  // Response table
  cse_table u_table (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .scan_enable           (scan_en[0]),
    .table_read            (table_read),
    .table_angle           (table_angle),
    .table_data            (table_data),
    .table_data_valid      (table_data_valid),
    .table_busy            (table_busy),
    .extract_active        (extract_active),
    .table_access          (table_access),
    .table_access_write    (table_access_write),
    .table_access_data     (table_access_data),
    .table_access_wdata    (table_access_wdata),
    .table_access_done     (table_access_done),
    .table_access_accepted (table_access_accepted),
    .table_access_rdata    (table_access_rdata)
  );

  // Through-bus
  logic [519:0] bus_stage1;
  logic [519:0] bus_stage2;

  cse_bus_stage #(
    .WIDTH (520)
  ) u_bus_stage1 (
    .clk (core_clk),
    .d   (bus_in),
    .q   (bus_stage1)
  );

  cse_bus_stage #(
    .WIDTH (520)
  ) u_bus_stage2 (
    .clk (core_clk),
    .d   (bus_stage1),
    .q   (bus_stage2)
  );

  cse_bus_stage #(
    .WIDTH (520)
  ) u_bus_stage3 (
    .clk (core_clk),
    .d   (bus_stage2),
    .q   (bus_out)
  );

endmodule
