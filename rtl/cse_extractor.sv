// Path extractor

module cse_extractor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic [9:0]   cfg_span,
  input  logic         cfg_circular,
  input  logic [16:0]  cfg_threshold,
  input  logic [4:0]   cfg_max_paths,
  input  logic [1:0]   cfg_refine,
  input  logic [255:0] cfg_centre,
  input  logic         capture_done,

  output logic         table_read,
  output logic [7:0]   table_angle,
  input  logic [511:0] table_data,
  input  logic         table_data_valid,
  input  logic         table_busy,

  output logic         store_full,
  output logic         extract_active,
  output logic         paths_waiting,
  output logic [4:0]   path_count,
  output logic [7:0]   sweep_count,
  output logic [15:0]  iter_max,

  output logic         path_valid,
  input  logic         path_ready,
  output logic [63:0]  path_data,

  output logic         search_read,
  output logic [4:0]   search_beam,
  output logic [3:0]   search_group,
  output logic         search_last,
  output logic         search_window,
  output logic [8:0]   search_low,
  output logic [8:0]   search_high,
  input  logic         search_result_valid,
  input  logic [4:0]   search_result_beam,
  input  logic [3:0]   search_result_group,
  input  logic         search_result_last,
  input  logic [159:0] search_candidates,

  output logic         bin_read,
  output logic [4:0]   bin_beam,
  output logic [8:0]   bin_index,
  output logic [2:0]   bin_tag,
  input  logic         bin_result_valid,
  input  logic [2:0]   bin_result_tag,
  input  logic [31:0]  bin_result_data,

  output logic         cancel_read,
  output logic [4:0]   cancel_beam,
  output logic         cancel_even_valid,
  output logic [6:0]   cancel_even_word,
  output logic         cancel_odd_valid,
  output logic [6:0]   cancel_odd_word,
  output logic         cancel_last,
  output logic [143:0] cancel_even_delta,
  output logic [143:0] cancel_odd_delta,
  input  logic         cancel_last_written
);

  typedef enum logic [3:0] {
    IDLE,
    BEGIN,
    SEARCH,
    CHECK,
    ESTIMATE,
    AMPLITUDE,
    RECORD,
    CANCEL,
    NEXT,
    READD,
    FINISH
  } state_t;

  state_t              state;
  logic [9:0]          span;
  logic                circular;
  logic                refining;
  logic [4:0]          path_total;
  logic [4:0]          path_index;
  logic [1:0]          sweep_index;
  logic                step_start;
  logic                interp_finished;
  logic                angle_finished;
  logic [15:0]         iteration_cycles;
  logic [15:0]         iteration_longest;
  logic [7:0]          centre;

  logic                search_start;
  logic                search_done;
  logic                search_found;
  logic [4:0]          peak_beam;
  logic [8:0]          peak_bin;
  logic [16:0]         peak_magnitude;
  logic [4:0]          readd_beam;
  logic [8:0]          readd_bin;

  logic                interp_done;
  logic signed [22:0]  offset;
  logic                offset_clipped;
  logic                interp_bin_read;
  logic [4:0]          interp_bin_beam;
  logic [8:0]          interp_bin_index;
  logic [2:0]          interp_bin_tag;

  logic                angle_done;
  logic [7:0]          angle;
  logic [95:0]         peak_values;
  logic [47:0]         table_values;
  logic                angle_bin_read;
  logic [4:0]          angle_bin_beam;
  logic [8:0]          angle_bin_index;
  logic [2:0]          angle_bin_tag;
  logic                angle_table_read;
  logic [7:0]          angle_table_angle;

  logic                amplitude_done;
  logic [15:0]         amplitude_i;
  logic [15:0]         amplitude_q;
  logic                amplitude_clipped;

  logic                cancel_start;
  logic                cancel_done;
  logic                cancel_table_read;
  logic [7:0]          cancel_table_angle;
  logic [8:0]          cancel_bin;
  logic signed [22:0]  cancel_offset;
  logic [7:0]          cancel_angle;
  logic [15:0]         cancel_amplitude_i;
  logic [15:0]         cancel_amplitude_q;

  logic [4:0]          angle_window_beam;
  logic [4:0]          cancel_window_beam;
  logic                window_cancel;
  logic [4:0]          window_beam;
  logic [47:0]         table_window;
  logic                table_write;
  logic [72:0]         new_entry;
  logic [9:0]          offset_limited;
  logic [4:0]          table_index;
  logic [72:0]         table_entry;
  logic                out_start;
  logic [4:0]          out_index;
  logic                active_clk;
  logic                status_clk;

  // Sequence the extraction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step_start <= 1'b0;
      refining <= 1'b0;
      path_total <= '0;
      path_index <= '0;
      sweep_index <= '0;
    end else begin
      step_start <= 1'b0;
      case (state)
        IDLE: begin
          if (store_full && !paths_waiting && !table_busy) begin
            state <= BEGIN;
          end
        end
        BEGIN: begin
          refining <= 1'b0;
          path_total <= '0;
          path_index <= '0;
          sweep_index <= '0;
          state <= SEARCH;
          step_start <= 1'b1;
        end
        SEARCH: begin
          if (search_done) begin
            state <= refining ? ESTIMATE : CHECK;
            step_start <= refining;
          end
        end
        CHECK: begin
          if (search_found && peak_magnitude >= cfg_threshold) begin
            state <= ESTIMATE;
            step_start <= 1'b1;
          end else if (path_total == '0 || cfg_refine == '0) begin
            state <= FINISH;
          end else begin
            refining <= 1'b1;
            path_index <= '0;
            sweep_index <= '0;
            state <= READD;
            step_start <= 1'b1;
          end
        end
        ESTIMATE: begin
          if ((interp_finished || interp_done) && (angle_finished || angle_done)) begin
            state <= AMPLITUDE;
            step_start <= 1'b1;
          end
        end
        AMPLITUDE: begin
          if (amplitude_done) begin
            state <= RECORD;
          end
        end
        RECORD: begin
          state <= CANCEL;
          step_start <= 1'b1;
        end
        CANCEL: begin
          if (cancel_done) begin
            state <= NEXT;
          end
        end
        NEXT: begin
          if (!refining) begin
            path_total <= path_total + 5'd1;
            if (path_total + 5'd1 == cfg_max_paths) begin
              if (cfg_refine == '0) begin
                state <= FINISH;
              end else begin
                refining <= 1'b1;
                path_index <= '0;
                sweep_index <= '0;
                state <= READD;
                step_start <= 1'b1;
              end
            end else begin
              state <= SEARCH;
              step_start <= 1'b1;
            end
          end else if (path_index + 5'd1 != path_total) begin
            path_index <= path_index + 5'd1;
            state <= READD;
            step_start <= 1'b1;
          end else if (sweep_index + 2'd1 != cfg_refine) begin
            path_index <= '0;
            sweep_index <= sweep_index + 2'd1;
            state <= READD;
            step_start <= 1'b1;
          end else begin
            state <= FINISH;
          end
        end
        READD: begin
          if (cancel_done) begin
            state <= SEARCH;
            step_start <= 1'b1;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Copy the span beside the units
  // The configuration holds still through a sweep, so this copy only cuts
  // the wire from the register block out of the unit paths.
  always_ff @(posedge clk) begin
    span <= cfg_span;
    circular <= cfg_circular;
  end

  // Start each unit
  assign search_start = state == SEARCH && step_start;
  assign cancel_start = (state == CANCEL || state == READD) && step_start;

  always_ff @(posedge clk) begin
    if (state != ESTIMATE) begin
      interp_finished <= 1'b0;
      angle_finished <= 1'b0;
    end else begin
      interp_finished <= interp_finished || interp_done;
      angle_finished <= angle_finished || angle_done;
    end
  end

  // Clock the registers that follow the units only during an extraction
  cse_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (extract_active),
    .test_en   (scan_enable),
    .gated_clk (active_clk)
  );

  // Look up the centre angle of the peak beam
  always_ff @(posedge active_clk) begin
    centre <= cfg_centre[8*peak_beam +: 8];
  end

  // Search
  cse_search u_search (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_enable         (scan_enable),
    .extracting          (extract_active),
    .cfg_span            (span),
    .cfg_circular        (circular),
    .start               (search_start),
    .window              (refining),
    .centre_beam         (readd_beam),
    .centre_bin          (readd_bin),
    .done                (search_done),
    .found               (search_found),
    .peak_beam           (peak_beam),
    .peak_bin            (peak_bin),
    .peak_magnitude      (peak_magnitude),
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
    .search_candidates   (search_candidates)
  );

  // Offset
  cse_interp u_interp (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .cfg_span         (span),
    .cfg_circular     (circular),
    .start            (state == ESTIMATE && step_start),
    .peak_beam        (peak_beam),
    .peak_bin         (peak_bin),
    .done             (interp_done),
    .offset           (offset),
    .offset_clipped   (offset_clipped),
    .bin_read         (interp_bin_read),
    .bin_beam         (interp_bin_beam),
    .bin_index        (interp_bin_index),
    .bin_tag          (interp_bin_tag),
    .bin_result_valid (bin_result_valid),
    .bin_result_tag   (bin_result_tag),
    .bin_result_data  (bin_result_data)
  );

  // Angle
  cse_angle u_angle (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .extracting       (extract_active),
    .start            (state == ESTIMATE && step_start),
    .peak_beam        (peak_beam),
    .peak_bin         (peak_bin),
    .centre           (centre),
    .done             (angle_done),
    .angle            (angle),
    .peak_values      (peak_values),
    .table_values     (table_values),
    .bin_read         (angle_bin_read),
    .bin_beam         (angle_bin_beam),
    .bin_index        (angle_bin_index),
    .bin_tag          (angle_bin_tag),
    .bin_grant        (!interp_bin_read),
    .bin_result_valid (bin_result_valid),
    .bin_result_tag   (bin_result_tag),
    .bin_result_data  (bin_result_data),
    .table_read       (angle_table_read),
    .table_angle      (angle_table_angle),
    .table_data_valid (table_data_valid),
    .window_beam      (angle_window_beam),
    .table_window     (table_window)
  );

  // Share the bin port, the interpolation first
  assign bin_read = interp_bin_read || angle_bin_read;
  assign bin_beam = interp_bin_read ? interp_bin_beam : angle_bin_beam;
  assign bin_index = interp_bin_read ? interp_bin_index : angle_bin_index;
  assign bin_tag = interp_bin_read ? interp_bin_tag : angle_bin_tag;

  // Amplitude
  cse_amplitude u_amplitude (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .extracting        (extract_active),
    .start             (state == AMPLITUDE && step_start),
    .offset            (offset),
    .peak_values       (peak_values),
    .table_values      (table_values),
    .done              (amplitude_done),
    .amplitude_i       (amplitude_i),
    .amplitude_q       (amplitude_q),
    .amplitude_clipped (amplitude_clipped)
  );

  // Record the path
  // An offset beyond 256 weighs every cancel bin zero, so the entry keeps it
  // limited to that range for the re-add, and its low seven bits for the
  // path word.
  assign table_write = state == RECORD;
  assign offset_limited = offset > 23'sd256 ? 10'sd256 : (offset < -23'sd256 ? -10'sd256 : offset[9:0]);
  assign new_entry = {peak_beam, peak_bin, offset_limited, offset[6:0], angle, amplitude_i, amplitude_q, offset_clipped || amplitude_clipped, refining};
  assign table_index = state == READD ? path_index : out_index;

  cse_path_table u_path_table (
    .clk         (clk),
    .scan_enable (scan_enable),
    .write       (table_write),
    .write_index (refining ? path_index : path_total),
    .write_entry (new_entry),
    .read_index  (table_index),
    .read_entry  (table_entry)
  );

  // Hold the stored path for its re-add and window
  always_ff @(posedge clk) begin
    if (state == READD && step_start) begin
      readd_beam <= table_entry[72:68];
      readd_bin <= table_entry[67:59];
    end
  end

  // Cancel the new estimate or re-add the stored path
  always_comb begin
    if (state == READD) begin
      cancel_bin = table_entry[67:59];
      cancel_offset = 23'(signed'(table_entry[58:49]));
      cancel_angle = table_entry[41:34];
      cancel_amplitude_i = table_entry[33:18];
      cancel_amplitude_q = table_entry[17:2];
    end else begin
      cancel_bin = peak_bin;
      cancel_offset = offset;
      cancel_angle = angle;
      cancel_amplitude_i = amplitude_i;
      cancel_amplitude_q = amplitude_q;
    end
  end

  cse_cancel u_cancel (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_enable         (scan_enable),
    .extracting          (extract_active),
    .cfg_span            (span),
    .cfg_circular        (circular),
    .start               (cancel_start),
    .add                 (state == READD),
    .path_bin            (cancel_bin),
    .path_offset         (cancel_offset),
    .path_angle          (cancel_angle),
    .path_amplitude_i    (cancel_amplitude_i),
    .path_amplitude_q    (cancel_amplitude_q),
    .done                (cancel_done),
    .table_read          (cancel_table_read),
    .table_angle         (cancel_table_angle),
    .window_beam         (cancel_window_beam),
    .table_response      (table_window[31:16]),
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

  // Share the table port
  assign table_read = angle_table_read || cancel_table_read;
  assign table_angle = cancel_table_read ? cancel_table_angle : angle_table_angle;

  // Shift out beams b - 1 to b + 1 of each table word, zeros past either end
  // One shifter serves the angle search and the cancel, which never read the
  // table in the same cycle.
  // Register the choice of unit, which the table reads of either unit trail
  // by several cycles, to keep the state decode off the shifter select.
  always_ff @(posedge clk) begin
    window_cancel <= state == READD || state == CANCEL;
  end

  assign window_beam = window_cancel ? cancel_window_beam : angle_window_beam;

  always_ff @(posedge active_clk) begin
    logic [543:0] padded;
    padded = {16'd0, table_data, 16'd0};
    table_window <= padded[16*window_beam +: 48];
  end

  // Count the iteration from its first search read to its last cancel write
  always_ff @(posedge active_clk) begin
    if (search_start) begin
      iteration_cycles <= 16'd1;
    end else if (iteration_cycles != 16'hffff) begin
      iteration_cycles <= iteration_cycles + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iteration_longest <= '0;
    end else if (state == BEGIN) begin
      iteration_longest <= '0;
    end else if (state == CANCEL && cancel_last_written && iteration_cycles > iteration_longest) begin
      iteration_longest <= iteration_cycles;
    end
  end

  // Report status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_full <= 1'b0;
      extract_active <= 1'b0;
    end else begin
      if (capture_done) begin
        store_full <= 1'b1;
      end else if (state == FINISH) begin
        store_full <= 1'b0;
      end
      if (state == BEGIN) begin
        extract_active <= 1'b1;
      end else if (state == FINISH) begin
        extract_active <= 1'b0;
      end
    end
  end

  cse_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (!rst_n || state == FINISH),
    .test_en   (scan_enable),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      path_count <= '0;
      sweep_count <= '0;
      iter_max <= '0;
    end else begin
      path_count <= path_total;
      sweep_count <= sweep_count + 8'd1;
      iter_max <= iteration_longest;
    end
  end

  // Stream the paths
  assign out_start = state == FINISH;

  cse_path_out u_path_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .start       (out_start),
    .count       (path_total),
    .read_index  (out_index),
    .read_entry  (table_entry),
    .path_valid  (path_valid),
    .path_ready  (path_ready),
    .path_data   (path_data)
  );

  assign paths_waiting = path_valid;

endmodule
