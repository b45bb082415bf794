#!/bin/bash
# Isar-Demod glitch power estimate
#
#   scripts/glitch_power.sh
#
# Reads the final layout in GLITCH_LAYOUT, simulates the window from
# GLITCH_FROM_NS to GLITCH_TO_NS with GLITCH_SIMULATOR, without and with
# delays, and writes everything to GLITCH_DIR. GLITCH_SDF names another
# SDF of the same netlist for the timed run.

set -o pipefail
cd "$(dirname "$0")/.."

layout=${GLITCH_LAYOUT:-build/flow}
out=${GLITCH_DIR:-build/glitch}
top=isar_demod

fail() {
    echo "glitch power FAILED: $*"
    exit 1
}

# Check the inputs
for name in GLITCH_SIMULATOR GLITCH_FROM_NS GLITCH_TO_NS PDK_ROOT; do
    [ -n "${!name}" ] || fail "$name is not set"
done
kit=$PDK_ROOT/sky130A/libs.ref
for file in "$layout/final.def" "$layout/views/sky130_fd_sc_hd.lef" \
    "$layout"/views/sky130_sram_{2kbyte_1rw1r_32x512_8,1kbyte_1rw1r_32x256_8}{.lef,_TT_1p8V_25C.lib} \
    "$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    tb/isar_demod_tb.sv tb/isar_glitch_window.sv tests/cases/workload.stim.hex tests/cases/workload.exp.hex \
    ${GLITCH_SDF:+"$GLITCH_SDF"}; do
    [ -s "$file" ] || fail "missing or empty input $file"
done
command -v ${GLITCH_SIMULATOR%% *} > /dev/null || fail "no simulator command ${GLITCH_SIMULATOR%% *}"
echo "layout $layout/final.def, window $GLITCH_FROM_NS to $GLITCH_TO_NS ns, results in $out"
rm -rf "$out"
mkdir -p "$out/zero" "$out/timed" || fail "no folder $out"

# Extract the wires and write the netlist and delays at the typical corner
echo "== views"
GLITCH_LAYOUT=$layout GLITCH_DIR=$out openroad -no_splash -exit scripts/glitch_views.tcl > "$out/views.log" 2>&1 \
    || { tail -20 "$out/views.log"; fail "no timed views"; }
for file in "$out/$top.spef" "$out/$top.v" "$out/$top.sdf"; do
    [ -s "$file" ] || fail "$file was not written"
done
echo "$(grep -c '(IOPATH' "$out/$top.sdf") cell paths and $(grep -c '(INTERCONNECT' "$out/$top.sdf") wires in $out/$top.sdf"

# Simulate the window without and with delays
for run in zero timed; do
    echo "== $run run"
    sdf=none
    [ $run = timed ] && sdf=${GLITCH_SDF:-$out/$top.sdf}
    WINDOW_FROM_NS=$GLITCH_FROM_NS WINDOW_TO_NS=$GLITCH_TO_NS \
        $GLITCH_SIMULATOR "$out/$top.v" "$sdf" "$out/$run/activity.saif" | tee "$out/$run/run.txt" \
        || fail "the $run run failed"
    [ -s "$out/$run/activity.saif" ] || fail "the $run run wrote no activity"
    log=$out/$run/activity.log
    [ -s "$log" ] || fail "the $run run wrote no log"
    grep -q "ERROR" "$log" && fail "the bench reported errors in the $run run"
    lanes=$(grep -c '^WINDOW lane [0-9]: [1-9][0-9]* sample beats' "$log")
    [ "$lanes" -eq 6 ] || fail "$lanes of 6 lanes took samples in the $run window"
done

# Power of each window with the same settings
for run in zero timed; do
    echo "== power of the $run run"
    python3 scripts/glitch_activity.py "$out/$run/activity.saif" --out "$out/$run/activity.tcl" || fail "no activity of the $run run"
    GLITCH_LAYOUT=$layout GLITCH_DIR=$out GLITCH_ACTIVITY=$out/$run/activity.tcl GLITCH_TABLE=$out/$run/instances.tsv \
        openroad -no_splash -exit scripts/glitch_power.tcl > "$out/$run/power.log" 2>&1 \
        || { tail -20 "$out/$run/power.log"; fail "no power of the $run run"; }
    grep "^nets with activity\|^pins" "$out/$run/power.log"
    grep -q "without activity from the window 0$" "$out/$run/power.log" || fail "pins without activity in the $run run"
done

# Compare by part and unit
echo "== glitch power"
python3 scripts/glitch_compare.py "$out/zero/instances.tsv" "$out/timed/instances.tsv" | tee "$out/glitch_power.txt" \
    || fail "no comparison"
echo "glitch power estimate written to $out/glitch_power.txt"
