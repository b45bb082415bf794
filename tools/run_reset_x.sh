#!/bin/sh
# Four-state reset run
#
#   tools/run_reset_x.sh [rtl | netlist NETLIST] [+plusarg ...]
#
# The RTL run reads $RESET_X_FILES (default tb/files.f). Logs go to
# $RESET_X_OUT (default build/reset_x).

set -e
cd "$(dirname "$0")/.."

target=${1:-rtl}
[ $# -gt 0 ] && shift
out=${RESET_X_OUT:-build/reset_x}
mkdir -p "$out"

case $target in
rtl)
    files="-f ${RESET_X_FILES:-tb/files.f}"
    log=$out/rtl.log ;;
netlist)
    netlist=$1
    [ -n "$netlist" ] && shift
    if [ ! -s "$netlist" ]; then
        echo "FAIL no netlist at '$netlist'"
        exit 2
    fi
    # cell models without timing, flops and latches with a unit delay
    cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
    files="-DNETLIST -DFUNCTIONAL -DUNIT_DELAY=#1 -nospecify $netlist $cells/primitives.v $cells/sky130_fd_sc_hd.v
        tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    log=$out/netlist.log ;;
*)
    echo "unknown target $target"; exit 2 ;;
esac

# build and run in four states
echo "running the reset bench on the $target, log in $log"
start=$(date +%s)
status=0
poppy sim $files tb/isar_reset_x_tb.sv --timescale 1ns/1ps --top isar_reset_x_tb --seed 1 \
    --threads 4 --build-threads 4 "$@" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# judge by the exit status and the bench's own verdict
grep -E "ERROR|released|RESET X" "$log" | head -30 || true
if [ $status -eq 0 ] && grep -q "^RESET X PASS" "$log"; then
    echo "reset bench passed on the $target in $seconds s"
    exit 0
fi
echo "reset bench FAILED on the $target (exit $status) in $seconds s, see $log"
[ $status -ne 0 ] && exit $status
exit 1
