// Sweep sequencer and beam port

module cse_sweep_ctrl #(
  parameter int LANES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  cfg_span,
  input  logic [4:0]  cfg_average,
  input  logic [15:0] cfg_settle,
  input  logic        sweep_start,
  input  logic        sweep_continuous,
  input  logic        store_full,
  output logic        beam_valid,
  input  logic        beam_ready,
  output logic [4:0]  beam_index,
  input  logic        smp_pair,
  input  logic        pn_period_start,
  input  logic        pn_period_end,
  output logic        pn_clear,
  output logic        pn_advance,
  output logic        window_pair,
  output logic        window_first,
  output logic        window_last,
  output logic        window_beam_last,
  output logic [4:0]  window_index,
  output logic [6:0]  window_word,
  input  logic        dump_beam_end,
  output logic        capture_active,
  output logic        capture_done
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    SEEK,
    WINDOW,
    DRAIN
  } state_t;

  localparam int LANE_WORDS = LANES / 4;

  state_t      state;
  logic        counting;
  logic        pair;
  logic [9:0]  pair_count;
  logic        history_ready;
  logic [15:0] settle_count;
  logic        settled;
  logic [4:0]  average_last;
  logic [4:0]  period_count;
  logic        period_final;
  logic [9:0]  remaining;
  logic        sweep_request;
  logic        handshake;
  logic        window_open;
  logic        window_end;
  logic        beam_end;

  // Number the pairs from the first edge that sees the request for beam 0
  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE || state == DRAIN) begin
      counting <= 1'b0;
    end else if (beam_valid) begin
      counting <= 1'b1;
    end
  end

  assign pair = smp_pair && counting;
  assign pn_advance = pair;
  assign pn_clear = !counting;

  // Count pairs up to 512 so that the chip history is full
  always_ff @(posedge clk) begin
    if (!rst_n || !counting) begin
      pair_count <= 10'd0;
    end else if (pair && !history_ready) begin
      pair_count <= pair_count + 10'd1;
    end
  end

  assign history_ready = pair_count[9];

  // Hold off the window search for SETTLE cycles after the handshake.
  // settled rises one edge after the count reaches zero, so the first pair
  // it admits was sampled after edge e_h + SETTLE, not at it. The count runs
  // on below zero once settled, where nothing reads it, to keep the zero
  // detect out of the decrement.
  assign handshake = beam_valid && beam_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 16'd0;
    end else if (handshake) begin
      settle_count <= cfg_settle;
    end else if (!settled) begin
      settle_count <= settle_count - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || handshake) begin
      settled <= 1'b0;
    end else if (settle_count == 16'd0) begin
      settled <= 1'b1;
    end
  end

  // Decode the window position of this pair
  always_ff @(posedge clk) begin
    average_last <= cfg_average - 5'd1;
  end

  assign period_final = period_count == average_last;
  assign window_open = state == SEEK && pair && settled && pn_period_start && history_ready;
  assign window_pair = window_open || (state == WINDOW && pair);
  assign window_first = window_open || (state == WINDOW && pair && pn_period_start && period_count == 5'd0);
  assign window_end = state == WINDOW && pair && pn_period_end && period_final;
  assign window_last = window_end;
  assign beam_end = window_end && window_beam_last;

  // Step periods and windows
  always_ff @(posedge clk) begin
    if (!rst_n || handshake) begin
      period_count <= 5'd0;
    end else if (state == WINDOW && pair && pn_period_end) begin
      if (period_final) begin
        period_count <= 5'd0;
      end else begin
        period_count <= period_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || handshake) begin
      window_index <= 5'd0;
      window_word <= 7'd0;
      remaining <= cfg_span;
    end else if (window_end && !window_beam_last) begin
      window_index <= window_index + 5'd1;
      window_word <= window_word + 7'(LANE_WORDS);
      remaining <= remaining - 10'(LANES);
    end
  end

  // Flag the last window one cycle after each step, long before its end
  always_ff @(posedge clk) begin
    window_beam_last <= remaining <= 10'(LANES);
  end

  // Run the sweep
  assign sweep_request = (sweep_start || sweep_continuous) && !store_full && !capture_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      beam_valid <= 1'b0;
      beam_index <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (sweep_request) begin
            state <= REQUEST;
            beam_valid <= 1'b1;
            beam_index <= 5'd0;
          end
        end
        REQUEST: begin
          if (beam_ready) begin
            state <= SEEK;
            beam_valid <= 1'b0;
          end
        end
        SEEK: begin
          if (window_open) begin
            state <= WINDOW;
          end
        end
        WINDOW: begin
          if (beam_end && beam_index == 5'd31) begin
            state <= DRAIN;
          end else if (beam_end) begin
            state <= REQUEST;
            beam_valid <= 1'b1;
            beam_index <= beam_index + 5'd1;
          end
        end
        DRAIN: begin
          if (dump_beam_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Report the end of the capture.
  // capture_active falls one cycle after capture_done, when store_full has
  // risen, so that a continuous sweep cannot restart in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_done <= 1'b0;
      capture_active <= 1'b0;
    end else begin
      capture_done <= state == DRAIN && dump_beam_end;
      if (state == IDLE && sweep_request) begin
        capture_active <= 1'b1;
      end else if (capture_done) begin
        capture_active <= 1'b0;
      end
    end
  end

endmodule
