#!/bin/bash

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/results/8_final.v}
work=${SCAN_SHIFT_WORK:-$root/build/scan_shift/run}
extra=${SCAN_SHIFT_EXTRA:-200}
kit=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
python=${PYTHON_EXE:-python3}
start=$(date +%s)

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

# TOOLS AND FILES
for tool in yosys iverilog vvp "$python"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$cell_lib" ] || fail "missing $cell_lib"
echo "netlist $netlist"

# CELL MODELS
# Functional models are built from the kit's Liberty, so that every flop updates on a
# nonblocking assignment. The kit's Verilog flops change Q in the step of the clock edge,
# and a flop behind zero-delay clock buffers then takes the new value. The SRAM macros get
# empty shells, because no chain passes through them.
mkdir -p "$work"
rm -f "$work"/{cells.v,macros.v,yosys.log,chains.json,stimulus.mem,scan_shift_tb.v} \
    "$work"/{build.log,scan_shift.vvp,run.log,observed.txt}
sram_libs=()
for macro in $(grep -oE '^\s*RM_IHPSG13_\w+' "$netlist" | tr -d ' \t' | sort -u); do
    lib=$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
    [ -f "$lib" ] || fail "missing $lib"
    sram_libs+=("$lib")
done
script="read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v"
if [ ${#sram_libs[@]} -gt 0 ]; then
    script+="; design -reset; read_liberty -lib ${sram_libs[*]}; write_verilog -noattr -blackboxes $work/macros.v"
else
    echo "// no macros" > "$work/macros.v"
fi
TMPDIR=/tmp yosys -q -l "$work/yosys.log" -p "$script" > /dev/null 2>&1 \
    || fail "yosys could not build the cell models (see $work/yosys.log)"
models=("$work/cells.v" "$work/macros.v" "$root/scripts/scan_shift_cells.v")

# CHAINS
trace=(--work "$work" --extra "$extra")
for model in "${models[@]}"; do
    trace+=(--library "$model")
done
"$python" "$root/scripts/scan_shift_chains.py" trace "$netlist" "${trace[@]}" || exit 1

# SIMULATION
iverilog -g2005 -o "$work/scan_shift.vvp" "$work/scan_shift_tb.v" "$netlist" "${models[@]}" \
    > "$work/build.log" 2>&1
status=$?
cat "$work/build.log"
[ $status -eq 0 ] || fail "the simulation does not build"
(cd "$work" && vvp -n scan_shift.vvp > run.log 2>&1)
status=$?
cat "$work/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "^SHIFTED" "$work/run.log" || fail "the simulation did not finish"

# VERDICT
"$python" "$root/scripts/scan_shift_chains.py" check --work "$work"
status=$?
echo "scan shift took $(( $(date +%s) - start )) s"
exit $status
