// Ring node, bridge, registers and table unit test

`timescale 1ps/1ps

module cse_ring_node_tb;

  localparam int LANES = 64;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n_port = 1'b0;
  logic         ring_rst_n_port = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;

  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  logic         bus_request;
  logic         bus_write;
  logic [7:0]   bus_address;
  logic [31:0]  bus_write_data;
  logic         bus_reply;
  logic         bus_accepted;
  logic [31:0]  bus_read_data;

  logic         capture_active = 1'b0;
  logic         extract_active = 1'b0;
  logic         store_full = 1'b0;
  logic         paths_waiting = 1'b0;
  logic         table_busy;
  logic [4:0]   path_count = 5'd3;
  logic [7:0]   sweep_count = 8'd17;
  logic [15:0]  iter_max = 16'd693;

  logic         table_access;
  logic         table_access_write;
  logic         table_access_data;
  logic [31:0]  table_access_wdata;
  logic         table_access_done;
  logic         table_access_accepted;
  logic [31:0]  table_access_rdata;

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

  logic         table_read = 1'b0;
  logic [7:0]   table_angle = '0;
  logic [511:0] table_data;
  logic         table_data_valid;

  int passed = 0;
  int failed = 0;

  always #370 clk = ~clk;
  always #4000 ring_clk = ~ring_clk;

  // Resets as the top wires them
  cse_reset_sync u_reset_sync (
    .clk       (clk),
    .test_mode (1'b0),
    .rst_n_in  (rst_n_port),
    .rst_n     (rst_n)
  );

  cse_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .test_mode (1'b0),
    .rst_n_in  (ring_rst_n_port),
    .rst_n     (ring_rst_n)
  );

  cse_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (rst_n),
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
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_enable           (1'b0),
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

  cse_table u_table (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_enable           (1'b0),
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

  // Ring edge count and what the next node sees at each edge
  int          ring_edges = 0;
  logic        seen_valid [int];
  logic [31:0] seen_data [int];

  time         ring_edge_time [int];

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_edge_time[ring_edges] = $time;
  end

  always @(negedge ring_clk) begin
    seen_valid[ring_edges + 1] = ring_out_valid;
    seen_data[ring_edges + 1] = ring_out_data;
  end

  // Count sweep start pulses
  int sweep_starts = 0;

  always @(posedge clk) begin
    if (rst_n && sweep_start) begin
      sweep_starts++;
    end
  end

  // Measure clk edges from each request toggle to its answer toggle
  int   answer_edges = 0;
  int   answer_edges_max = 0;
  logic answer_pending = 1'b0;

  always @(posedge clk) begin
    if (rst_n && ring_rst_n) begin
      if (u_node.u_bridge.answer_toggle == u_node.u_bridge.request_toggle) begin
        answer_pending = 1'b0;
      end else begin
        if (!answer_pending) begin
          answer_edges = 0;
        end
        answer_pending = 1'b1;
        answer_edges++;
        if (answer_edges > answer_edges_max) begin
          answer_edges_max = answer_edges;
        end
      end
    end
  end

  // Hold each answer slot while the synchronized toggle announces it. The
  // ring side reads the slot combinationally at any ring edge of the
  // announcement, so a change at a clk edge inside it is a crossing fault.
  int slot_changes = 0;

  for (genvar t = 0; t < 2; t++) begin : g_slot_held
    assert property (@(posedge ring_clk or posedge clk)
      (u_node.u_bridge.answer_toggle_ring === 1'(t)) ##1 (u_node.u_bridge.answer_toggle_ring === 1'(t)) |->
        {u_node.u_bridge.slot_accepted[t], u_node.u_bridge.slot_data[t]} ===
          $past({u_node.u_bridge.slot_accepted[t], u_node.u_bridge.slot_data[t]}))
    else begin
      slot_changes++;
      failed++;
      $error("FAIL  slot %0d changed from %b %08h to %b %08h while announced", t,
             $past(u_node.u_bridge.slot_accepted[t]), $past(u_node.u_bridge.slot_data[t]),
             u_node.u_bridge.slot_accepted[t], u_node.u_bridge.slot_data[t]);
    end
  end

  // Times of the last announcement and of the first clk edge in reset
  time announce_time = 0;
  time reset_clear_time = 0;

  always @(u_node.u_bridge.answer_toggle_ring) announce_time = $time;

  always @(negedge rst_n) begin
    @(posedge clk);
    reset_clear_time = $time;
  end

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL  %s", name);
    end
  endtask

  function automatic logic [31:0] header(input logic [5:0] hop, input logic write, input logic [7:0] address);
    return {hop, write, 1'b0, 1'b0, 15'h1234, address};
  endfunction

  // Drive a list of words on consecutive edges and return the first edge
  task automatic send_words(input logic [31:0] words [$], output int first_edge);
    first_edge = 0;
    foreach (words[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = words[i];
      if (i == 0) begin
        first_edge = ring_edges + 1;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic wait_edge(input int edge_number);
    while (ring_edges < edge_number + 1) begin
      @(negedge ring_clk);
    end
  endtask

  // Send one frame to this node and return what left 8 edges later
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic served, output logic accepted, output logic [31:0] data_out);
    logic [31:0] words [$];
    int          first;
    words = {header(6'd0, write, address), data};
    send_words(words, first);
    wait_edge(first + 9);
    check("frame leaves after exactly 8 edges", seen_valid[first + 8] === 1'b1 && seen_valid[first + 9] === 1'b1 && seen_valid[first + 7] === 1'b0);
    served = seen_data[first + 8][24];
    accepted = seen_data[first + 8][23];
    data_out = seen_data[first + 9];
    check("header fields carried", seen_data[first + 8][31:25] === {6'd0, write} && seen_data[first + 8][22:0] === {15'h1234, address});
  endtask

  task automatic expect_read(input string name, input logic [7:0] address, input logic [31:0] expected);
    logic        served;
    logic        accepted;
    logic [31:0] data_out;
    access(1'b0, address, 32'hdead_0000, served, accepted, data_out);
    check(name, served === 1'b1 && accepted === 1'b1 && data_out === expected);
    if (data_out !== expected) begin
      $display("      read %02h gave %08h, expected %08h", address, data_out, expected);
    end
  endtask

  task automatic expect_write(input string name, input logic [7:0] address, input logic [31:0] data, input logic expect_accepted);
    logic        served;
    logic        accepted;
    logic [31:0] data_out;
    access(1'b1, address, data, served, accepted, data_out);
    check(name, served === 1'b1 && accepted === expect_accepted && data_out === data);
  endtask

  task automatic expect_refused_read(input string name, input logic [7:0] address);
    logic        served;
    logic        accepted;
    logic [31:0] data_out;
    access(1'b0, address, 32'h5a5a_0001, served, accepted, data_out);
    check(name, served === 1'b1 && accepted === 1'b0 && data_out === 32'h5a5a_0001);
  endtask

  // Table word as the test loads it
  function automatic logic [31:0] table_word(input int bank, input int angle, input int word);
    return {8'(bank), 8'(angle), 8'(word), 8'(angle ^ 8'h5c)};
  endfunction

  logic [31:0] words [$];
  int          first;
  logic        served;
  logic        accepted;
  logic [31:0] data_out;
  logic [127:0] expected_bank;
  logic [31:0] served_header;
  int          accepted_count;
  int          refused_count;
  int          announced_resets;
  logic        announced_reset;
  time         sample_time;

  initial begin
    // Reset both domains for the minimum length
    $display("reset both domains");
    repeat (8) @(posedge ring_clk);
    rst_n_port = 1'b1;
    ring_rst_n_port = 1'b1;
    repeat (4) @(posedge ring_clk);
    check("ring output low after reset", ring_out_valid === 1'b0 && ring_out_data === 32'd0);

    $display("forwarding latency, hop decrement and served frames");
    served_header = {6'd0, 1'b1, 1'b1, 1'b0, 15'h0abc, 8'h03};
    words = {header(6'd5, 1'b0, 8'h01), 32'h1111_2222, served_header, 32'h3333_4444, header(6'd63, 1'b1, 8'h20), 32'h5555_6666};
    send_words(words, first);
    wait_edge(first + 14);
    check("nothing leaves before edge r + 8", seen_valid[first + 7] === 1'b0);
    for (int i = 0; i < 6; i++) begin
      check("word leaves at edge r + 8", seen_valid[first + 8 + i] === 1'b1);
    end
    check("nothing after the last word", seen_valid[first + 14] === 1'b0);
    check("hop 5 becomes 4", seen_data[first + 8] === header(6'd4, 1'b0, 8'h01));
    check("data word unchanged", seen_data[first + 9] === 32'h1111_2222);
    check("served frame unchanged", seen_data[first + 10] === served_header);
    check("served data unchanged", seen_data[first + 11] === 32'h3333_4444);
    check("hop 63 becomes 62", seen_data[first + 12] === header(6'd62, 1'b1, 8'h20));
    check("no access for other nodes", u_regs.cfg_centre[7:0] === 8'd4);

    $display("reads of constant and status registers");
    expect_read("ID", 8'h00, 32'h4353_4531);
    expect_read("LANES", 8'h0F, 32'(LANES));
    expect_read("ITER_MAX", 8'h0E, 32'd693);
    expect_read("STATUS", 8'h02, {8'd0, 8'd17, 7'd0, 5'd3, 4'b0000});
    expect_read("CONTROL reset", 8'h01, 32'd0);
    expect_read("PN_DEGREE reset", 8'h03, 32'd6);
    expect_read("PN_TAPS reset", 8'h04, 32'h003);
    expect_read("PN_SEED reset", 8'h05, 32'h001);
    expect_read("AVERAGE reset", 8'h06, 32'd1);
    expect_read("SCALE reset", 8'h07, 32'd0);
    expect_read("SETTLE reset", 8'h08, 32'd16);
    expect_read("THRESHOLD reset", 8'h09, 32'h400);
    expect_read("MAX_PATHS reset", 8'h0A, 32'd24);
    expect_read("REFINE reset", 8'h0B, 32'd1);
    expect_read("CENTRE[31] reset", 8'h3F, 32'd252);
    check("derived reset values", cfg_period === 11'd63 && cfg_span === 10'd126 && cfg_circular === 1'b1);

    $display("unmapped addresses and read-only registers");
    expect_refused_read("read 0x10", 8'h10);
    expect_refused_read("read 0x40", 8'h40);
    expect_refused_read("read 0xFF", 8'hFF);
    expect_write("write ID refused", 8'h00, 32'h1, 1'b0);
    expect_write("write STATUS refused", 8'h02, 32'h1, 1'b0);

    $display("writes, ranges and derived configuration");
    expect_write("PN_DEGREE 9", 8'h03, 32'h9, 1'b1);
    expect_read("PN_DEGREE reads 9", 8'h03, 32'd9);
    repeat (2) @(posedge clk);
    check("degree 9 gives N 511, S 512, linear", cfg_period === 11'd511 && cfg_span === 10'd512 && cfg_circular === 1'b0);
    expect_write("PN_DEGREE 8", 8'h03, 32'hFFFF_FFF8, 1'b1);
    repeat (2) @(posedge clk);
    check("degree 8 gives N 255, S 510, circular", cfg_period === 11'd255 && cfg_span === 10'd510 && cfg_circular === 1'b1);
    expect_write("PN_DEGREE 5 refused", 8'h03, 32'h5, 1'b0);
    expect_write("PN_DEGREE 12 refused", 8'h03, 32'hC, 1'b0);
    expect_read("PN_DEGREE kept", 8'h03, 32'd8);
    expect_write("AVERAGE 0 refused", 8'h06, 32'h0, 1'b0);
    expect_write("AVERAGE 17 refused", 8'h06, 32'h11, 1'b0);
    expect_write("AVERAGE 16", 8'h06, 32'h10, 1'b1);
    expect_write("MAX_PATHS 25 refused", 8'h0A, 32'd25, 1'b0);
    expect_write("MAX_PATHS 0 refused", 8'h0A, 32'd0, 1'b0);
    expect_write("MAX_PATHS 1", 8'h0A, 32'd1, 1'b1);
    expect_write("THRESHOLD", 8'h09, 32'hFFFF_FFFF, 1'b1);
    expect_read("THRESHOLD masked", 8'h09, 32'h1FFFF);
    expect_write("CENTRE[7]", 8'h27, 32'h0000_01C3, 1'b1);
    expect_read("CENTRE[7] masked", 8'h27, 32'hC3);
    check("cfg_centre beam 7", cfg_centre[63:56] === 8'hC3 && cfg_centre[55:48] === 8'd52);

    $display("back-to-back frames");
    words = {};
    for (int b = 0; b < 8; b++) begin
      words.push_back(header(6'd0, 1'b0, 8'h20 + 8'(b)));
      words.push_back(32'hffff_0000 + b);
    end
    send_words(words, first);
    wait_edge(first + 8 + 16);
    for (int b = 0; b < 8; b++) begin
      check("back-to-back read served and accepted", seen_data[first + 8 + 2 * b][24:23] === 2'b11);
      check("back-to-back read data", seen_data[first + 9 + 2 * b] === ((b == 7) ? 32'hC3 : 32'(8 * b + 4)));
    end

    $display("refusals during a sweep");
    capture_active = 1'b1;
    expect_write("SETTLE refused during capture", 8'h08, 32'd99, 1'b0);
    expect_write("CENTRE refused during capture", 8'h20, 32'd99, 1'b0);
    expect_write("start refused during capture", 8'h01, 32'h3, 1'b0);
    expect_write("CONTROL bit 0 clear accepted", 8'h01, 32'h2, 1'b1);
    check("continuous set", sweep_continuous === 1'b1);
    capture_active = 1'b0;
    paths_waiting = 1'b1;
    expect_write("SETTLE refused while paths wait", 8'h08, 32'd99, 1'b0);
    expect_write("start accepted while paths wait", 8'h01, 32'h1, 1'b1);
    check("one start pulse", sweep_starts == 1);
    check("continuous cleared by that write", sweep_continuous === 1'b0);
    expect_write("second start refused before the capture shows", 8'h01, 32'h1, 1'b0);
    capture_active = 1'b1;
    repeat (2) @(posedge clk);
    capture_active = 1'b0;
    paths_waiting = 1'b0;
    store_full = 1'b1;
    expect_write("start refused while the store is full", 8'h01, 32'h1, 1'b0);
    expect_write("REFINE refused while the store is full", 8'h0B, 32'd3, 1'b0);
    store_full = 1'b0;
    extract_active = 1'b1;
    expect_write("TABLE_ADDR refused during extraction", 8'h0C, 32'd0, 1'b0);
    expect_refused_read("TABLE_DATA read refused during extraction", 8'h0D);
    expect_read("STATUS during extraction", 8'h02, {8'd0, 8'd17, 7'd0, 5'd3, 4'b0010});
    extract_active = 1'b0;
    expect_write("SETTLE accepted when idle", 8'h08, 32'd99, 1'b1);
    check("one start pulse in all", sweep_starts == 1);

    $display("table load back to back, read back over the ring");
    expect_write("TABLE_ADDR 0", 8'h0C, 32'd0, 1'b1);
    words = {};
    for (int a = 0; a < 4; a++) begin
      for (int w = 0; w < 4; w++) begin
        words.push_back(header(6'd0, 1'b1, 8'h0D));
        words.push_back(table_word(0, a, w));
      end
    end
    send_words(words, first);
    wait_edge(first + 8 + 32);
    accepted_count = 0;
    for (int i = 0; i < 16; i++) begin
      if (seen_data[first + 8 + 2 * i][24:23] === 2'b11) begin
        accepted_count++;
      end
    end
    check("16 table writes accepted", accepted_count == 16);
    expect_read("TABLE_ADDR after 16 writes", 8'h0C, 32'd16);
    expect_write("TABLE_ADDR bank 3 angle 255 word 2", 8'h0C, 32'hFFE, 1'b1);
    expect_write("word 2", 8'h0D, table_word(3, 255, 2), 1'b1);
    expect_write("word 3", 8'h0D, table_word(3, 255, 3), 1'b1);
    expect_read("TABLE_ADDR wraps to 0", 8'h0C, 32'd0);
    for (int a = 0; a < 4; a++) begin
      for (int w = 0; w < 4; w++) begin
        expect_read("TABLE_DATA read back", 8'h0D, table_word(0, a, w));
      end
    end
    expect_write("TABLE_ADDR bank 3 angle 255 word 3", 8'h0C, 32'hFFF, 1'b1);
    expect_read("bank 3 angle 255 word 3", 8'h0D, table_word(3, 255, 3));
    check("table idle", table_busy === 1'b0);

    $display("extractor read port");
    @(negedge clk);
    table_read = 1'b1;
    table_angle = 8'd2;
    @(negedge clk);
    table_angle = 8'd255;
    @(negedge clk);
    table_read = 1'b0;
    check("angle 2 valid two cycles after the request", table_data_valid === 1'b1);
    expected_bank = {table_word(0, 2, 3), table_word(0, 2, 2), table_word(0, 2, 1), table_word(0, 2, 0)};
    check("angle 2 bank 0", table_data[127:0] === expected_bank);
    @(negedge clk);
    check("angle 255 valid next cycle", table_data_valid === 1'b1);
    check("angle 255 bank 3 words 2 and 3", table_data[511:448] === {table_word(3, 255, 3), table_word(3, 255, 2)});
    @(negedge clk);
    check("valid drops", table_data_valid === 1'b0);

    $display("      longest answer took %0d clk edges", answer_edges_max);
    check("every answer within 16 ns", answer_edges_max * 740 < 16000);

    $display("clk reset alone");
    @(negedge clk);
    rst_n_port = 1'b0;
    words = {header(6'd0, 1'b0, 8'h00), 32'h0bad_0001, header(6'd2, 1'b0, 8'h00), 32'h0bad_0002};
    repeat (2) @(posedge ring_clk);
    send_words(words, first);
    wait_edge(first + 11);
    check("frame during clk reset served, not accepted", seen_data[first + 8][24:23] === 2'b10);
    check("data unchanged during clk reset", seen_data[first + 9] === 32'h0bad_0001);
    check("forwarding goes on during clk reset", seen_data[first + 10] === header(6'd1, 1'b0, 8'h00));
    repeat (8) @(posedge ring_clk);
    rst_n_port = 1'b1;
    repeat (3) @(posedge ring_clk);
    expect_read("SETTLE back to reset value", 8'h08, 32'd16);
    expect_read("TABLE_ADDR back to 0", 8'h0C, 32'd0);
    expect_refused_read("TABLE_DATA refused until TABLE_ADDR is written", 8'h0D);
    expect_write("TABLE_DATA write refused until TABLE_ADDR is written", 8'h0D, 32'h0bad_0003, 1'b0);
    expect_read("TABLE_ADDR kept by the refused accesses", 8'h0C, 32'd0);
    expect_write("TABLE_ADDR written after the clk reset", 8'h0C, 32'd0, 1'b1);
    expect_read("table contents kept", 8'h0D, table_word(0, 0, 0));

    $display("ring reset alone");
    expect_write("PN_DEGREE 10 before the ring reset", 8'h03, 32'd10, 1'b1);
    words = {header(6'd3, 1'b0, 8'h00), 32'h7777_0001};
    send_words(words, first);
    @(negedge ring_clk);
    ring_rst_n_port = 1'b0;
    repeat (3) @(negedge ring_clk);
    check("ring output low in reset", ring_out_valid === 1'b0 && ring_out_data === 32'd0);
    repeat (5) @(negedge ring_clk);
    ring_rst_n_port = 1'b1;
    repeat (12) @(negedge ring_clk);
    refused_count = 0;
    for (int e = first; e < ring_edges; e++) begin
      if (seen_valid[e] === 1'b1) begin
        refused_count++;
      end
    end
    check("frame in the node at the ring reset never leaves", refused_count == 0);
    expect_read("access after ring reset", 8'h00, 32'h4353_4531);
    check("engine kept its configuration", cfg_pn_degree === 4'd10);

    $display("clk reset at every offset of a read transfer");
    accepted_count = 0;
    refused_count = 0;
    for (int offset = 0; offset < 96; offset += 2) begin
      words = {header(6'd0, 1'b0, 8'h0F), 32'h0f0f_0000 + offset};
      fork
        send_words(words, first);
        begin
          repeat (offset) @(posedge clk);
          #1;
          rst_n_port = 1'b0;
        end
      join
      wait_edge(first + 9);
      check("served at every offset", seen_data[first + 8][24] === 1'b1);
      if (seen_data[first + 8][23] === 1'b1) begin
        accepted_count++;
        check("accepted read carries the register", seen_data[first + 9] === 32'(LANES));
      end else begin
        refused_count++;
        check("refused read carries its own data", seen_data[first + 9] === 32'h0f0f_0000 + offset);
      end
      repeat (8) @(posedge ring_clk);
      rst_n_port = 1'b1;
      repeat (3) @(posedge ring_clk);
      expect_read("first access after the reset", 8'h0F, 32'(LANES));
    end
    $display("      %0d offsets answered before the reset, %0d refused", accepted_count, refused_count);
    check("both outcomes seen across the offsets", accepted_count > 0 && refused_count > 0);

    $display("clk reset at every clk edge around the ring edge that samples a read answer");
    accepted_count = 0;
    refused_count = 0;
    announced_resets = 0;
    for (int offset = 0; offset < 72; offset++) begin
      // Send a read of CENTRE[0] with a filler data word
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = header(6'd0, 1'b0, 8'h20);
      first = ring_edges + 1;
      @(negedge ring_clk);
      ring_in_data = 32'hf111_0000 + offset;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;

      // Drop the port reset offset clk edges after ring edge r
      while (ring_edges < first) begin
        @(posedge ring_clk);
      end
      repeat (offset) @(posedge clk);
      #1;
      rst_n_port = 1'b0;
      wait_edge(first + 9);

      // Judge the frame against where the reset landed
      sample_time = ring_edge_time[first + 6];
      announced_reset = reset_clear_time > announce_time && reset_clear_time < sample_time && announce_time > ring_edge_time[first];
      if (announced_reset) begin
        announced_resets++;
      end
      check("served with the reset at any edge", seen_data[first + 8][24] === 1'b1);
      if (seen_data[first + 8][23] === 1'b1) begin
        accepted_count++;
        check("accepted read carries CENTRE[0]", seen_data[first + 9] === 32'd4);
      end else begin
        refused_count++;
        check("refused read carries its own filler", seen_data[first + 9] === 32'hf111_0000 + offset);
      end
      if (announced_reset || seen_data[first + 9] !== 32'd4 && seen_data[first + 8][23] === 1'b1) begin
        $display("      offset %0d: reset edge %0d ps before ring edge r + 6, answer announced %0d ps before, left %s, data %08h",
                 offset, sample_time - reset_clear_time, sample_time - announce_time,
                 seen_data[first + 8][23] === 1'b1 ? "accepted" : "not accepted", seen_data[first + 9]);
      end

      // Release and check that the node answers again
      repeat (8) @(posedge ring_clk);
      rst_n_port = 1'b1;
      repeat (3) @(posedge ring_clk);
      expect_read("CENTRE[0] after the reset", 8'h20, 32'd4);
    end
    $display("      %0d accepted, %0d refused, %0d resets inside an announced answer", accepted_count, refused_count,
             announced_resets);
    check("some resets fell inside an announced answer", announced_resets > 0);
    check("both outcomes seen around the sampling edge", accepted_count > 0 && refused_count > 0);
    check("no slot changed while announced", slot_changes == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
