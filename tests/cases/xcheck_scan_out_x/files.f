rtl/cse_sync.sv
rtl/cse_reset_sync.sv
rtl/cse_clock_gate.sv
rtl/cse_clock_mux.sv
rtl/cse_sram.sv
rtl/cse_clock_ctrl.sv
rtl/cse_pn_gen.sv
rtl/cse_sweep_ctrl.sv
rtl/cse_ingest.sv
rtl/cse_broadcast.sv
rtl/cse_lane.sv
rtl/cse_lane_array.sv
rtl/cse_bus_stage.sv
rtl/cse_store_bank.sv
rtl/cse_store_channel.sv
rtl/cse_store.sv
rtl/cse_multiplier.sv
rtl/cse_divider.sv
rtl/cse_search.sv
rtl/cse_interp.sv
rtl/cse_angle.sv
rtl/cse_amplitude.sv
rtl/cse_cancel.sv
rtl/cse_path_table.sv
rtl/cse_path_out.sv
rtl/cse_extractor.sv
rtl/cse_table.sv
rtl/cse_ring_bridge.sv
rtl/cse_ring_node.sv
rtl/cse_regs.sv
rtl/cse_top.sv
tests/cases/xcheck_scan_out_x/cse64_top.sv
