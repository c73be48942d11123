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
    tests/cases/handoff_lef_size/cse_top.v tests/cases/handoff_lef_size/bumps.toml
expect_fail "hand-off model" "smp_valid max: model -140.00 ps, block -160.00 ps" \
    python3 scripts/check_handoff.py model tests/cases/handoff_model_off/cse_top_func_SS.lib \
    tests/cases/handoff_model_off/paths.rpt tests/cases/handoff_model_off/effective.sdc func SS
expect_fail "hand-off output" "+6.00 ps is over 3.35 ps" \
    python3 scripts/check_handoff.py model tests/cases/handoff_output_off/cse_top_func_SS.lib \
    tests/cases/handoff_output_off/paths.rpt tests/cases/handoff_output_off/effective.sdc func SS

expect_fail "unit power" "line 3 has 4 fields" \
    python3 scripts/power_units.py tests/cases/power_units_short_line/instances.tsv tests/cases/power_units_short_line/cse_top.v

expect_fail "gate copies" "has another enable than u_regs.u_config_gate.u_icg" \
    python3 tools/eqcheck/merge_gate_copies.py tests/cases/gate_copy_enable_off/cse_top.v /tmp/cse_gate_copies_case.v

expect_fail "flow slack" "hold -3.2 ps in func_fast, not in the pending list" \
    python3 scripts/check_flow.py tests/cases/flow_negative_hold/summary.rpt tests/cases/flow_negative_hold/drc.rpt signoff/pending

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
