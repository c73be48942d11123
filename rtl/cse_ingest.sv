// Capture front end

module cse_ingest #(
  parameter int LANES = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             smp_valid,
  input  logic [47:0]      smp_data,
  output logic             beam_valid,
  input  logic             beam_ready,
  output logic [4:0]       beam_index,
  input  logic [3:0]       cfg_pn_degree,
  input  logic [10:0]      cfg_pn_taps,
  input  logic [10:0]      cfg_pn_seed,
  input  logic [10:0]      cfg_period,
  input  logic [9:0]       cfg_span,
  input  logic [4:0]       cfg_average,
  input  logic [15:0]      cfg_settle,
  input  logic             sweep_start,
  input  logic             sweep_continuous,
  input  logic             store_full,
  output logic             capture_active,
  output logic             capture_done,
  input  logic             dump_beam_end,
  output logic             cap_valid,
  output logic             cap_first,
  output logic             cap_last,
  output logic [47:0]      cap_pair,
  output logic [LANES/2:0] cap_chips,
  output logic [6:0]       cap_word,
  output logic [4:0]       cap_beam,
  output logic             cap_beam_last
);

  localparam int HALF = LANES / 2;
  localparam int WINDOWS = (512 + LANES - 1) / LANES;
  localparam int HISTORY = WINDOWS * HALF;

  logic               smp_valid_q;
  logic               smp_shift;
  logic [47:0]        smp_data_q;
  logic               pn_clear;
  logic               pn_advance;
  logic               pn_chip;
  logic               pn_period_start;
  logic               pn_period_end;
  logic               window_pair;
  logic               window_first;
  logic               window_last;
  logic               window_beam_last;
  logic [4:0]         window_index;
  logic [6:0]         window_word;
  logic [HISTORY-1:0] chip_history;
  logic [HISTORY:0]   chip_line;
  logic [HALF:0]      chip_taps;
  logic               chip_history_clk;

  // Register the sample port.
  // smp_shift is a second copy of the valid that only shifts the chip line,
  // which keeps the line's large enable off the sweep control's paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      smp_shift <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_shift <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_data_q <= smp_data;
  end

  cse_pn_gen u_pn_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_pn_degree   (cfg_pn_degree),
    .cfg_pn_taps     (cfg_pn_taps),
    .cfg_pn_seed     (cfg_pn_seed),
    .cfg_period      (cfg_period),
    .pn_clear        (pn_clear),
    .pn_advance      (pn_advance),
    .pn_chip         (pn_chip),
    .pn_period_start (pn_period_start),
    .pn_period_end   (pn_period_end)
  );

  cse_sweep_ctrl #(
    .LANES (LANES)
  ) u_sweep_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_span         (cfg_span),
    .cfg_average      (cfg_average),
    .cfg_settle       (cfg_settle),
    .sweep_start      (sweep_start),
    .sweep_continuous (sweep_continuous),
    .store_full       (store_full),
    .beam_valid       (beam_valid),
    .beam_ready       (beam_ready),
    .beam_index       (beam_index),
    .smp_pair         (smp_valid_q),
    .pn_period_start  (pn_period_start),
    .pn_period_end    (pn_period_end),
    .pn_clear         (pn_clear),
    .pn_advance       (pn_advance),
    .window_pair      (window_pair),
    .window_first     (window_first),
    .window_last      (window_last),
    .window_beam_last (window_beam_last),
    .window_index     (window_index),
    .window_word      (window_word),
    .dump_beam_end    (dump_beam_end),
    .capture_active   (capture_active),
    .capture_done     (capture_done)
  );

  // Keep the chips of past pairs.
  // Bit d of chip_line is the chip of pair n - d while pair n is in the port
  // register. The line also shifts outside a sweep, which is harmless
  // because the n0 >= 512 rule refills it before any window starts.
  cse_clock_gate u_chip_history_gate (
    .clk       (clk),
    .enable    (smp_shift),
    .test_en   (scan_enable),
    .gated_clk (chip_history_clk)
  );

  always_ff @(posedge chip_history_clk) begin
    chip_history <= {chip_history[HISTORY-2:0], pn_chip};
  end

  assign chip_line = {chip_history, pn_chip};

  // Select the taps of this window.
  // Window w needs the chips of pairs n - w LANES/2 down to n - (w + 1) LANES/2.
  always_comb begin
    chip_taps = '0;
    for (int window = 0; window < WINDOWS; window++) begin
      chip_taps = chip_taps | (chip_line[window * HALF +: HALF + 1] & {(HALF + 1){window_index == 5'(window)}});
    end
  end

  // Register the pair, its taps and the window position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_first <= 1'b0;
      cap_last <= 1'b0;
    end else begin
      cap_valid <= window_pair;
      cap_first <= window_first;
      cap_last <= window_last;
    end
  end

  always_ff @(posedge clk) begin
    cap_pair <= smp_data_q;
    cap_chips <= chip_taps;
    cap_word <= window_word;
    cap_beam <= beam_index;
    cap_beam_last <= window_beam_last;
  end

endmodule
