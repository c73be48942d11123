// Ring to clk bridge

module cse_ring_bridge (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_request,
  input  logic        ring_request_write,
  input  logic [7:0]  ring_request_address,
  input  logic [31:0] ring_request_data,
  output logic        ring_request_tag,
  input  logic        ring_answer_tag,
  output logic        ring_answer_accepted,
  output logic [31:0] ring_answer_data,

  // Clk side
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

  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        answer_toggle;
  logic        answer_toggle_ring;
  logic        request_toggle_clk;
  logic        request_seen;
  logic        busy;
  logic        current_tag;
  logic [1:0]  slot_accepted;
  logic [31:0] slot_data [2];

  // Launch a request: hold the fields, then flip the toggle
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (ring_request) begin
      request_toggle <= ~request_toggle;
      request_write <= ring_request_write;
      request_address <= ring_request_address;
      request_data <= ring_request_data;
    end
  end

  assign ring_request_tag = ~request_toggle;

  // Bring the request toggle into clk
  cse_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_toggle_clk)
  );

  // Take a new request; the fields have been stable for two clk cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= request_toggle_clk;
      busy <= 1'b0;
      current_tag <= 1'b0;
      bus_request <= 1'b0;
      bus_write <= 1'b0;
      bus_address <= '0;
      bus_write_data <= '0;
    end else begin
      bus_request <= 1'b0;
      if (!busy && request_toggle_clk != request_seen) begin
        request_seen <= request_toggle_clk;
        busy <= 1'b1;
        current_tag <= request_toggle_clk;
        bus_request <= 1'b1;
        bus_write <= request_write;
        bus_address <= request_address;
        bus_write_data <= request_data;
      end else if (bus_reply) begin
        busy <= 1'b0;
      end
    end
  end

  // Store the answer in the slot of its tag, then flip the answer toggle.
  // Two slots let the next request be answered while the ring still
  // samples this one. In reset a new request is answered refused in its own
  // slot, and a slot already announced is left alone, because the ring side
  // may be sampling it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_toggle <= request_toggle_clk;
      if (request_toggle_clk != answer_toggle) begin
        slot_accepted[request_toggle_clk] <= 1'b0;
        slot_data[request_toggle_clk] <= '0;
      end
    end else if (bus_reply) begin
      answer_toggle <= current_tag;
      slot_accepted[current_tag] <= bus_accepted;
      slot_data[current_tag] <= bus_read_data;
    end
  end

  // Bring the answer toggle into ring_clk
  cse_sync u_answer_sync (
    .clk (ring_clk),
    .d   (answer_toggle),
    .q   (answer_toggle_ring)
  );

  // Slot contents are stable while the synchronized toggle shows them
  // The node samples the accepted bit in one register.
  assign ring_answer_accepted = (answer_toggle_ring == ring_answer_tag) & slot_accepted[ring_answer_tag];
  assign ring_answer_data = slot_data[ring_answer_tag];

endmodule
