#!/usr/bin/env bash
# Project checks on their bad inputs
set -u
cd "$(dirname "$0")/.."
passed=0
failed=0

# Expect a check to fail on its bad input and to name the fault
expect_fail() {
    local label=$1 says=$2
    shift 2
    echo "cases: $label"
    local output status
    output=$("$@" 2>&1)
    status=$?
    if [ "$status" -ne 0 ] && grep -q -- "$says" <<<"$output"; then
        echo "cases: $label fails as it should"
        passed=$((passed + 1))
    else
        echo "$output" | tail -n 5
        echo "cases: $label did not fail with '$says' (exit $status)"
        failed=$((failed + 1))
    fi
}

# Expect a check to pass on its good input and to say so
expect_pass() {
    local label=$1 says=$2
    shift 2
    echo "cases: $label"
    local output status
    output=$("$@" 2>&1)
    status=$?
    if [ "$status" -eq 0 ] && grep -q -- "$says" <<<"$output"; then
        echo "cases: $label passes as it should"
        passed=$((passed + 1))
    else
        echo "$output" | tail -n 5
        echo "cases: $label did not pass with '$says' (exit $status)"
        failed=$((failed + 1))
    fi
}

expect_fail "SLVT share" "SLVT share 50.0% is over 28%" \
    python3 scripts/check_vt.py tests/cases/vt_slvt_heavy.def
expect_fail "scan groups" "holds f1, clocked by group 1" \
    python3 scripts/check_scan.py tests/cases/scan_group_crossing.def
expect_fail "utilization" "FAIL over the target" \
    python3 scripts/utilization.py tests/cases/utilization_over.def
expect_fail "floorplan" "not MY and R0 facing" \
    python3 scripts/check_floorplan.py tests/cases/floorplan_sram_orientation.def
expect_fail "bumps" "no M9 strap of VDD" \
    python3 scripts/bumps.py tests/cases/utilization_over.def /tmp/cse_bumps_case.toml
expect_fail "bumps over no core" "no feed point on VDD" \
    python3 scripts/bumps.py tests/cases/bumps_small_core.def /tmp/cse_bumps_case.toml
expect_pass "bumps to the core edge" "5 feed points on VSS" \
    python3 scripts/bumps.py tests/cases/bumps_uncut_rows.def /tmp/cse_bumps_case.toml
expect_fail "shift spread" "FAIL group 0 spreads" \
    make --no-print-directory check-spread SPREAD_DEF=tests/cases/spread_late_flop.def SPREAD_CORNER=FF SPREAD_SPEF= \
    SPREAD_CHAINS=tests/cases/spread_chains.txt
expect_fail "shift flop count" "FAIL group 2 has 2 flops on shift_clk2, the chain list stitches 1" \
    make --no-print-directory check-spread SPREAD_DEF=tests/cases/spread_even.def SPREAD_CORNER=FF SPREAD_SPEF= \
    SPREAD_CHAINS=tests/cases/spread_chains_short.txt
expect_fail "stage paths" "paths: FAIL missing tests/cases/no_such.spef" \
    make --no-print-directory report-paths PATHS_DEF=tests/cases/spread_late_flop.def PATHS_CORNER=FF PATHS_SPEF=tests/cases/no_such.spef
expect_fail "hand-off abstract" "LEF size 12.000 x 7.500 um is not the die 12.000 x 8.000 um" \
    python3 scripts/check_handoff.py lef tests/cases/handoff_lef_size/cse_top.lef tests/cases/handoff_lef_size/die.def \
    tests/cases/handoff_lef_size/cse_top.v tests/cases/handoff_lef_size/bumps.toml --top cse_top
expect_fail "hand-off model" "smp_valid max: model -140.00 ps, block -160.00 ps" \
    python3 scripts/check_handoff.py model tests/cases/handoff_model_off/cse_top_func_SS.lib \
    tests/cases/handoff_model_off/paths.rpt tests/cases/handoff_model_off/effective.sdc func SS --top cse_top
expect_fail "hand-off output" "-4.00 ps is over 3.35 ps" \
    python3 scripts/check_handoff.py model tests/cases/handoff_output_off/cse_top_func_SS.lib \
    tests/cases/handoff_output_off/paths.rpt tests/cases/handoff_output_off/effective.sdc func SS --top cse_top
expect_fail "hand-off chain count" "gives 71 chains numbered 0 to 70, not 72 numbered 0 to 71" \
    python3 scripts/check_handoff.py chains tests/cases/handoff_chain_count/scan_chains.txt --chains 72
expect_fail "hand-off SDC reference at the mean of registers and memories" \
    "the committed SDC counts from r2/CLK, +20.000 ps from the measured mean" \
    python3 scripts/check_handoff.py sdc tests/cases/handoff_sdc_memory_mean/cse_top_func.sdc \
    tests/cases/handoff_sdc_memory_mean/effective.sdc tests/cases/handoff_sdc_memory_mean/resolved.sdc \
    tests/cases/handoff_sdc_memory_mean/clock_pins.txt

expect_fail "unit power" "line 3 has 4 fields" \
    python3 scripts/power_units.py tests/cases/power_units_short_line/instances.tsv tests/cases/power_units_short_line/cse_top.v

expect_fail "gate copies" "has another enable than u_regs.u_config_gate.u_icg" \
    python3 tools/eqcheck/merge_gate_copies.py tests/cases/gate_copy_enable_off/cse_top.v /tmp/cse_gate_copies_case.v

expect_fail "flow slack" "hold -3.2 ps in func_fast, not in the pending list" \
    python3 scripts/check_flow.py tests/cases/flow_negative_hold/summary.rpt tests/cases/flow_negative_hold/drc.rpt signoff/pending

expect_pass "drop map" "VDD left and VSS right in func, scale 0 to 10.25 mV" \
    python3 scripts/drop_map.py tests/cases/drop_map_hotspots /tmp/cse_drop_map_case.png --supply 0.7 --mode func
expect_fail "drop map without voltages" "VDD.voltage.csv holds no voltages" \
    python3 scripts/drop_map.py tests/cases/drop_map_empty /tmp/cse_drop_map_empty.png --supply 0.7 --mode func

# Unit names below the wrapper instance of cse64
expect_fail "scan groups in a wrapper" "holds u_core.f1, clocked by group 1" \
    python3 scripts/check_scan.py tests/cases/scan_group_crossing_wrapped.def
expect_pass "floorplan in a wrapper" "floorplan: PASS" \
    python3 scripts/check_floorplan.py tests/cases/floorplan_wrapped.def --prefix u_core.
expect_fail "floorplan in a wrapper without its prefix" "holds u_core.u_table.g_bank\[0\].u_sram.u_memory, u_core.u_table.g_bank\[1\].u_sram.u_memory, not the table pair" \
    python3 scripts/check_floorplan.py tests/cases/floorplan_wrapped.def
expect_fail "shift spread in a wrapper" "FAIL group 0 spreads 109.2[0-9]* ps, between u_core.early_0/CLK and u_core.late_0/CLK" \
    make --no-print-directory check-spread SPREAD_DEF=tests/cases/spread_late_flop_wrapped.def SPREAD_CORNER=FF SPREAD_SPEF= \
    SPREAD_CHAINS=tests/cases/spread_chains.txt
expect_pass "unit power table" "^u_store.g_bank  *13.00  *2  *2  *100.0%  *1$" \
    python3 scripts/power_units.py tests/cases/power_units_plain/instances.tsv tests/cases/power_units_plain/cse_top.v
expect_pass "unit power table in a wrapper" "^u_store.g_bank  *13.00  *2  *2  *100.0%  *1$" \
    python3 scripts/power_units.py tests/cases/power_units_wrapper/instances.tsv tests/cases/power_units_wrapper/cse64_top.v --prefix u_core.

# Library of both blocks
library_python=${PYTHON_EXE:-python3}
library_cases=tests/cases/library_merge
expect_pass "library" "PASS wrote /tmp/cse_library_case.gds with cse64_top and cse_top" \
    "$library_python" scripts/merge_library.py $library_cases/cse_top.gds $library_cases/cse64_top.gds \
    -o /tmp/cse_library_case.gds --top cse_top --top cse64_top
expect_fail "library with a changed shared cell" "cells of the same name differ between the blocks: INVx1_ASAP7_75t_R" \
    "$library_python" scripts/merge_library.py $library_cases/cse_top.gds $library_cases/cse64_top_inverter_moved.gds \
    -o /tmp/cse_library_case.gds --top cse_top --top cse64_top
expect_fail "library of one block twice" "top cells are cse_top, not exactly cse64_top and cse_top" \
    "$library_python" scripts/merge_library.py $library_cases/cse_top.gds $library_cases/cse_top.gds \
    -o /tmp/cse_library_case.gds --top cse_top --top cse64_top

# Lane groups of the derivative
expect_pass "lane groups in dump-chain order" "floorplan: PASS" \
    python3 scripts/check_floorplan.py tests/cases/floorplan_lane_groups.def --prefix u_core. --units --ingest-middle
expect_fail "lane groups out of order" "lane groups \[2, 3\] in the strip and \[0, 1\] west to east in the channel" \
    python3 scripts/check_floorplan.py tests/cases/floorplan_lane_order.def --prefix u_core. --units --ingest-middle

# Run the X check on a copy of cse64's top with one scan output unknown
xcheck_scan_out() {
    make --no-print-directory sim-xcheck BLOCK=cse64 BLOCK_RTL_LIST=tests/cases/xcheck_scan_out_x/files.f \
        SIM_DIR=build/cse64/xcheck-case && return 0
    grep -m 1 "unknown after reset" build/cse64/xcheck-case/xcheck/xcheck.log
    return 1
}
expect_fail "X check of the scan outputs" "scan_out of chain 71 is unknown after reset" xcheck_scan_out

expect_fail "chain list count" "lists 48 chains, the block has 72" \
    python3 scripts/chain_table.py tests/cases/chains_length_off.txt --count 72 -o /tmp/cse_chain_count_case.hex
expect_fail "chain bench count" "lists 48 chains, the block has 72" \
    make --no-print-directory sim-chains-table BLOCK=cse64 CHAIN_TABLE_CASE=tests/cases/chain_table_48.hex

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
