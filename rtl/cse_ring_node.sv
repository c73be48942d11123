// Register ring node

module cse_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        clk,
  input  logic        rst_n,
  output logic        bus_request,
  output logic        bus_write,
  output logic [7:0]  bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_reply,
  input  logic        bus_accepted,
  input  logic [31:0] bus_read_data
);

  localparam int STAGES = 8;
  localparam int ANSWER_STAGE = 6;

  logic        expect_data;
  logic        stage_valid [1:STAGES];
  logic [31:0] stage_data [1:STAGES];
  logic        stage_header;
  logic        stage_take [2:ANSWER_STAGE];
  logic        stage_tag [3:ANSWER_STAGE];
  logic        answer_header;
  logic        answer_taken;
  logic        answer_is_read;
  logic        answer_read;
  logic [31:0] answer_data;

  logic [5:0]  in_hop;
  logic        in_served;
  logic        take;
  logic        request_tag;
  logic        answer_accepted;
  logic [31:0] answer_slot_data;
  logic [31:0] answered_header;

  // Split the ring into header and data words
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_data <= 1'b0;
    end else begin
      expect_data <= ring_in_valid & ~expect_data;
    end
  end

  // Stage 1 registers the input
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stage_valid[1] <= 1'b0;
      stage_data[1] <= '0;
      stage_header <= 1'b0;
    end else begin
      stage_valid[1] <= ring_in_valid;
      stage_data[1] <= ring_in_data;
      stage_header <= ring_in_valid & ~expect_data;
    end
  end

  // Decide on the header while its data word is being sampled
  assign in_hop = stage_data[1][31:26];
  assign in_served = stage_data[1][24];
  assign take = stage_valid[1] & stage_header & ~in_served & (in_hop == 6'd0) & ring_in_valid;

  // Stage 2 decrements the hop count
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stage_valid[2] <= 1'b0;
      stage_data[2] <= '0;
      stage_take[2] <= 1'b0;
    end else begin
      stage_valid[2] <= stage_valid[1];
      stage_take[2] <= take;
      if (stage_valid[1] && stage_header && !in_served && in_hop != 6'd0) begin
        stage_data[2] <= {in_hop - 6'd1, stage_data[1][25:0]};
      end else begin
        stage_data[2] <= stage_data[1];
      end
    end
  end

  // Send the access with the header in stage 2 and the data word in stage 1
  cse_ring_bridge u_bridge (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .ring_request         (stage_take[2]),
    .ring_request_write   (stage_data[2][25]),
    .ring_request_address (stage_data[2][7:0]),
    .ring_request_data    (stage_data[1]),
    .ring_request_tag     (request_tag),
    .ring_answer_tag      (stage_tag[ANSWER_STAGE]),
    .ring_answer_accepted (answer_accepted),
    .ring_answer_data     (answer_slot_data),
    .clk                  (clk),
    .rst_n                (rst_n),
    .bus_request          (bus_request),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_write_data       (bus_write_data),
    .bus_reply            (bus_reply),
    .bus_accepted         (bus_accepted),
    .bus_read_data        (bus_read_data)
  );

  // Carry the word, its take flag and its tag to the answer stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      for (int k = 3; k <= ANSWER_STAGE; k++) begin
        stage_valid[k] <= 1'b0;
        stage_data[k] <= '0;
        stage_take[k] <= 1'b0;
        stage_tag[k] <= 1'b0;
      end
    end else begin
      stage_valid[3] <= stage_valid[2];
      stage_data[3] <= stage_data[2];
      stage_take[3] <= stage_take[2];
      stage_tag[3] <= request_tag;
      for (int k = 4; k <= ANSWER_STAGE; k++) begin
        stage_valid[k] <= stage_valid[k - 1];
        stage_data[k] <= stage_data[k - 1];
        stage_take[k] <= stage_take[k - 1];
        stage_tag[k] <= stage_tag[k - 1];
      end
    end
  end

  // Mark a taken header served, and sample the answer.
  // The answer is sampled four ring edges after the request left, which is
  // before the next frame's answer can reach this side. The accepted bit
  // crosses from clk, so answer_taken alone samples it, and both the
  // header's accepted bit and the data select come from that register.
  assign answered_header = {stage_data[ANSWER_STAGE][31:25], 1'b1, 1'b0, stage_data[ANSWER_STAGE][22:0]};
  assign answer_read = answer_taken & answer_is_read;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stage_valid[7] <= 1'b0;
      stage_data[7] <= '0;
      answer_header <= 1'b0;
      answer_taken <= 1'b0;
      answer_is_read <= 1'b0;
      answer_data <= '0;
    end else begin
      stage_valid[7] <= stage_valid[ANSWER_STAGE];
      answer_header <= stage_take[ANSWER_STAGE];
      answer_taken <= stage_take[ANSWER_STAGE] & answer_accepted;
      answer_is_read <= stage_take[ANSWER_STAGE] & ~stage_data[ANSWER_STAGE][25];
      answer_data <= answer_slot_data;
      if (stage_take[ANSWER_STAGE]) begin
        stage_data[7] <= answered_header;
      end else if (answer_read) begin
        stage_data[7] <= answer_data;
      end else begin
        stage_data[7] <= stage_data[ANSWER_STAGE];
      end
    end
  end

  // Stage 8 drives the ring and marks the answered header accepted
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stage_valid[8] <= 1'b0;
      stage_data[8] <= '0;
    end else begin
      stage_valid[8] <= stage_valid[7];
      if (answer_header) begin
        stage_data[8] <= {stage_data[7][31:24], answer_taken, stage_data[7][22:0]};
      end else begin
        stage_data[8] <= stage_data[7];
      end
    end
  end

  assign ring_out_valid = stage_valid[STAGES];
  assign ring_out_data = stage_data[STAGES];

endmodule
