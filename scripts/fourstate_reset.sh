#!/bin/bash

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
sram=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=$root/build/fourstate

fail() {
    echo "FOURSTATE FAIL $*"
    exit 1
}

# TOOLS AND FILES
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

models=(
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
)
for file in "$root/tests/fourstate_tb.v" "$rtl/logrunner_rwc.v" "${models[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# BUILD
# Icarus does not take the cells' conditional path delays and says so for
# each one. Those lines are dropped; every other message is kept.
mkdir -p "$work"
iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$work/fourstate.vvp" \
    "$root/tests/fourstate_tb.v" "$rtl"/*.v "${models[@]}" > "$work/build.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/build.log"
[ $status -eq 0 ] || fail "the simulation does not build"

# RUN
vvp -n "$work/fourstate.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "FOURSTATE FAIL" "$work/run.log" && exit 1
grep -q "^FOURSTATE PASS" "$work/run.log" || fail "the simulation printed no verdict"
exit 0
