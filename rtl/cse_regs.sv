// Configuration and status registers

module cse_regs #(
  parameter int LANES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  // Accesses from the ring
  input  logic         bus_request,
  input  logic         bus_write,
  input  logic [7:0]   bus_address,
  input  logic [31:0]  bus_write_data,
  output logic         bus_reply,
  output logic         bus_accepted,
  output logic [31:0]  bus_read_data,

  // Engine status
  input  logic         capture_active,
  input  logic         extract_active,
  input  logic         store_full,
  input  logic         paths_waiting,
  input  logic         table_busy,
  input  logic [4:0]   path_count,
  input  logic [7:0]   sweep_count,
  input  logic [15:0]  iter_max,

  // Table accesses
  output logic         table_access,
  output logic         table_access_write,
  output logic         table_access_data,
  output logic [31:0]  table_access_wdata,
  input  logic         table_access_done,
  input  logic         table_access_accepted,
  input  logic [31:0]  table_access_rdata,

  // Configuration
  output logic [3:0]   cfg_pn_degree,
  output logic [10:0]  cfg_pn_taps,
  output logic [10:0]  cfg_pn_seed,
  output logic [10:0]  cfg_period,
  output logic [9:0]   cfg_span,
  output logic         cfg_circular,
  output logic [4:0]   cfg_average,
  output logic [3:0]   cfg_scale,
  output logic [15:0]  cfg_settle,
  output logic [16:0]  cfg_threshold,
  output logic [4:0]   cfg_max_paths,
  output logic [1:0]   cfg_refine,
  output logic [255:0] cfg_centre,
  output logic         sweep_start,
  output logic         sweep_continuous
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_PN_DEGREE = 8'h03;
  localparam logic [7:0] ADDR_PN_TAPS = 8'h04;
  localparam logic [7:0] ADDR_PN_SEED = 8'h05;
  localparam logic [7:0] ADDR_AVERAGE = 8'h06;
  localparam logic [7:0] ADDR_SCALE = 8'h07;
  localparam logic [7:0] ADDR_SETTLE = 8'h08;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h09;
  localparam logic [7:0] ADDR_MAX_PATHS = 8'h0A;
  localparam logic [7:0] ADDR_REFINE = 8'h0B;
  localparam logic [7:0] ADDR_TABLE_ADDR = 8'h0C;
  localparam logic [7:0] ADDR_TABLE_DATA = 8'h0D;
  localparam logic [7:0] ADDR_ITER_MAX = 8'h0E;
  localparam logic [7:0] ADDR_LANES = 8'h0F;
  localparam logic [31:0] ID_VALUE = 32'h4353_4531;

  logic        decode_valid;
  logic        decode_write;
  logic [7:0]  decode_address;
  logic [31:0] decode_data;
  logic [31:0] decode_read_value;
  logic        decode_centre;
  logic        decode_config;
  logic        decode_table;
  logic        decode_read_only;
  logic        decode_mapped;
  logic        decode_in_range;
  logic        decode_sweep_busy;
  logic        decode_start_busy;
  logic        table_wait;
  logic        start_pending;

  logic [31:0] read_value;
  logic [31:0] status_value;
  logic        centre_address;
  logic        config_address;
  logic        read_only_address;
  logic        mapped_address;
  logic        field_in_range;
  logic        sweep_under_way;
  logic        start_blocked;
  logic        write_accepted;
  logic        start_requested;
  logic [4:0]  centre_index;
  logic [4:0]  write_centre_index;
  logic        decode_clk;
  logic        config_clk;
  logic        access_clk;
  logic        reply_clk;

  // Classify the address
  assign centre_address = bus_address[7:5] == 3'b001;
  assign config_address = (bus_address >= ADDR_PN_DEGREE) & (bus_address <= ADDR_REFINE);
  assign read_only_address = (bus_address == ADDR_ID) | (bus_address == ADDR_STATUS) | (bus_address == ADDR_ITER_MAX) | (bus_address == ADDR_LANES);
  assign mapped_address = (bus_address[7:4] == 4'h0) | centre_address;

  // Check the written field against its range
  always_comb begin
    case (bus_address)
      ADDR_PN_DEGREE: field_in_range = (bus_write_data[3:0] >= 4'd6) & (bus_write_data[3:0] <= 4'd11);
      ADDR_AVERAGE: field_in_range = (bus_write_data[4:0] >= 5'd1) & (bus_write_data[4:0] <= 5'd16);
      ADDR_MAX_PATHS: field_in_range = (bus_write_data[4:0] >= 5'd1) & (bus_write_data[4:0] <= 5'd24);
      default: field_in_range = 1'b1;
    endcase
  end

  // Status as seen when the request arrives
  assign status_value = {8'd0, sweep_count, 7'd0, path_count, table_busy, paths_waiting, extract_active, capture_active};
  assign centre_index = bus_address[4:0];

  always_comb begin
    read_value = '0;
    if (centre_address) begin
      read_value[7:0] = cfg_centre[8 * centre_index +: 8];
    end else begin
      case (bus_address)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CONTROL: read_value[1] = sweep_continuous;
        ADDR_STATUS: read_value = status_value;
        ADDR_PN_DEGREE: read_value[3:0] = cfg_pn_degree;
        ADDR_PN_TAPS: read_value[10:0] = cfg_pn_taps;
        ADDR_PN_SEED: read_value[10:0] = cfg_pn_seed;
        ADDR_AVERAGE: read_value[4:0] = cfg_average;
        ADDR_SCALE: read_value[3:0] = cfg_scale;
        ADDR_SETTLE: read_value[15:0] = cfg_settle;
        ADDR_THRESHOLD: read_value[16:0] = cfg_threshold;
        ADDR_MAX_PATHS: read_value[4:0] = cfg_max_paths;
        ADDR_REFINE: read_value[1:0] = cfg_refine;
        ADDR_ITER_MAX: read_value[15:0] = iter_max;
        ADDR_LANES: read_value[7:0] = 8'(LANES);
        default: read_value = '0;
      endcase
    end
  end

  // Register the decoded request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= bus_request;
    end
  end

  cse_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (!rst_n || bus_request),
    .test_en   (scan_enable),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (!rst_n) begin
      decode_write <= 1'b0;
      decode_address <= '0;
      decode_data <= '0;
      decode_read_value <= '0;
      decode_centre <= 1'b0;
      decode_config <= 1'b0;
      decode_table <= 1'b0;
      decode_read_only <= 1'b0;
      decode_mapped <= 1'b0;
      decode_in_range <= 1'b0;
      decode_sweep_busy <= 1'b0;
      decode_start_busy <= 1'b0;
    end else begin
      decode_write <= bus_write;
      decode_address <= bus_address;
      decode_data <= bus_write_data;
      decode_read_value <= read_value;
      decode_centre <= centre_address;
      decode_config <= config_address;
      decode_table <= (bus_address == ADDR_TABLE_ADDR) | (bus_address == ADDR_TABLE_DATA);
      decode_read_only <= read_only_address;
      decode_mapped <= mapped_address;
      decode_in_range <= field_in_range;
      decode_sweep_busy <= capture_active | store_full | extract_active | paths_waiting;
      decode_start_busy <= capture_active | store_full;
    end
  end

  // Apply the refusal rules to the status sampled with the request
  assign sweep_under_way = start_pending | decode_sweep_busy;
  assign start_blocked = start_pending | decode_start_busy;

  always_comb begin
    write_accepted = 1'b0;
    if (!decode_mapped || decode_read_only || decode_table) begin
      write_accepted = 1'b0;
    end else if (decode_address == ADDR_CONTROL) begin
      write_accepted = !(decode_data[0] && start_blocked);
    end else if (decode_config || decode_centre) begin
      write_accepted = decode_in_range & ~sweep_under_way;
    end
  end

  assign start_requested = decode_valid & decode_write & write_accepted & (decode_address == ADDR_CONTROL) & decode_data[0];
  assign write_centre_index = decode_address[4:0];

  // Write the registers
  // The gate opens for every write request, and the refusal rules stay in
  // the register enables, because write_accepted is too deep for a gate.
  cse_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (!rst_n || (decode_valid && decode_write)),
    .test_en   (scan_enable),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      sweep_continuous <= 1'b0;
      cfg_pn_degree <= 4'd6;
      cfg_pn_taps <= 11'h003;
      cfg_pn_seed <= 11'h001;
      cfg_average <= 5'd1;
      cfg_scale <= 4'd0;
      cfg_settle <= 16'd16;
      cfg_threshold <= 17'h00400;
      cfg_max_paths <= 5'd24;
      cfg_refine <= 2'd1;
      for (int b = 0; b < 32; b++) begin
        cfg_centre[8 * b +: 8] <= 8'(8 * b + 4);
      end
    end else if (write_accepted) begin
      if (decode_centre) begin
        // Write each beam's field at a constant offset, because a variable
        // offset on the left reads back wrongly from the mutant reader's output.
        for (int b = 0; b < 32; b++) begin
          if (write_centre_index == 5'(b)) begin
            cfg_centre[8 * b +: 8] <= decode_data[7:0];
          end
        end
      end else begin
        case (decode_address)
          ADDR_CONTROL: sweep_continuous <= decode_data[1];
          ADDR_PN_DEGREE: cfg_pn_degree <= decode_data[3:0];
          ADDR_PN_TAPS: cfg_pn_taps <= decode_data[10:0];
          ADDR_PN_SEED: cfg_pn_seed <= decode_data[10:0];
          ADDR_AVERAGE: cfg_average <= decode_data[4:0];
          ADDR_SCALE: cfg_scale <= decode_data[3:0];
          ADDR_SETTLE: cfg_settle <= decode_data[15:0];
          ADDR_THRESHOLD: cfg_threshold <= decode_data[16:0];
          ADDR_MAX_PATHS: cfg_max_paths <= decode_data[4:0];
          ADDR_REFINE: cfg_refine <= decode_data[1:0];
          default: ;
        endcase
      end
    end
  end

  // Derive period, span and the circular flag from the degree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_period <= 11'd63;
      cfg_span <= 10'd126;
      cfg_circular <= 1'b1;
    end else begin
      cfg_period <= 11'((12'd1 << cfg_pn_degree) - 12'd1);
      if (cfg_pn_degree >= 4'd9) begin
        cfg_span <= 10'd512;
        cfg_circular <= 1'b0;
      end else begin
        cfg_span <= 10'((11'd2 << cfg_pn_degree) - 11'd2);
        cfg_circular <= 1'b1;
      end
    end
  end

  // Pulse the sweep start and cover the gap until the capture shows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_start <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      sweep_start <= start_requested;
      if (start_requested) begin
        start_pending <= 1'b1;
      end else if (capture_active) begin
        start_pending <= 1'b0;
      end
    end
  end

  // Pass table accesses on and wait for the table's answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_access <= 1'b0;
      table_wait <= 1'b0;
    end else begin
      table_access <= decode_valid & decode_table;
      if (decode_valid && decode_table) begin
        table_wait <= 1'b1;
      end else if (table_access_done) begin
        table_wait <= 1'b0;
      end
    end
  end

  cse_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (!rst_n || (decode_valid && decode_table)),
    .test_en   (scan_enable),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      table_access_write <= 1'b0;
      table_access_data <= 1'b0;
      table_access_wdata <= '0;
    end else begin
      table_access_write <= decode_write;
      table_access_data <= decode_address == ADDR_TABLE_DATA;
      table_access_wdata <= decode_data;
    end
  end

  // Answer the bridge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_reply <= 1'b0;
    end else begin
      bus_reply <= 1'b0;
      if (decode_valid && !decode_table) begin
        bus_reply <= 1'b1;
      end else if (table_wait && table_access_done) begin
        bus_reply <= 1'b1;
      end
    end
  end

  cse_clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (!rst_n || decode_valid || table_access_done),
    .test_en   (scan_enable),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (!rst_n) begin
      bus_accepted <= 1'b0;
      bus_read_data <= '0;
    end else if (decode_valid && !decode_table) begin
      bus_accepted <= decode_write ? write_accepted : decode_mapped;
      bus_read_data <= decode_read_value;
    end else if (table_wait && table_access_done) begin
      bus_accepted <= table_access_accepted;
      bus_read_data <= table_access_rdata;
    end
  end

endmodule
