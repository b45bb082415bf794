#!/bin/sh
# Workload window on a netlist
#
#   tools/run_window.sh NETLIST SDF|none ACTIVITY [+plusarg ...]
#
# The run covers WINDOW_FROM_NS to WINDOW_TO_NS of the workload test and
# writes the activity of the netlist's nets in that window as SAIF, with
# the log beside it.

set -e
cd "$(dirname "$0")/.."

netlist=$1
sdf=$2
activity=$3
[ $# -ge 3 ] && shift 3
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams="tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"

if [ -z "$activity" ] || [ -z "$WINDOW_FROM_NS" ] || [ -z "$WINDOW_TO_NS" ]; then
    echo "FAIL give NETLIST, SDF or none, ACTIVITY, and WINDOW_FROM_NS and WINDOW_TO_NS"
    exit 2
fi
if [ ! -s "$netlist" ]; then
    echo "FAIL no netlist at '$netlist'"
    exit 2
fi

# Cell models with their specify blocks for the timed run, without them for
# zero delay. The zero-delay flops get a unit delay, so that no flop behind
# a deeper clock branch samples a value of the same edge.
report=""
if [ "$sdf" = none ]; then
    timing="-DFUNCTIONAL -DUNIT_DELAY=#1 -nospecify"
    echo "zero-delay run of $netlist"
else
    if [ ! -s "$sdf" ]; then
        echo "FAIL no SDF at '$sdf'"
        exit 2
    fi
    report=${activity%.*}_checks.txt
    timing="-sdf typ:isar_demod_tb.dut=$sdf -tchk_report $report"
    echo "timed run of $netlist with $sdf"
fi

# build and run to the end of the window
mkdir -p "$(dirname "$activity")"
log=${activity%.*}.log
rm -f "$activity" "$log"
from_ticks=$(echo "$WINDOW_FROM_NS * 1000 / 1" | bc)
start=$(date +%s)
status=0
poppy sim $timing "$netlist" $cells/primitives.v $cells/sky130_fd_sc_hd.v $srams \
    tb/isar_demod_tb.sv tb/isar_glitch_window.sv --timescale 1ns/1ps \
    --top isar_demod_tb --top isar_glitch_window --seed 1 --threads 4 --build-threads 4 \
    --activity "$activity" --activity-scope isar_demod_tb.dut --activity-from "$from_ticks" \
    +test=workload +period_ns=9.523 +window_from_ns="$WINDOW_FROM_NS" +window_to_ns="$WINDOW_TO_NS" "$@" \
    > "$log" 2>&1 || status=$?
echo "simulation ended with status $status after $(( $(date +%s) - start )) s, log in $log"
grep -E "^WINDOW|ERROR|^\[tchk\]" "$log" | head -40 || true
[ $status -eq 0 ] || exit $status

# Restate the annotation summary: every cell must be matched, and at least
# 99% of the paths and wires applied with a typical value.
if [ "$sdf" != none ]; then
    line=$(grep '^\[sdf\]' "$log" | head -1)
    if [ -z "$line" ]; then
        echo "FAIL the simulator wrote no annotation summary for $sdf"
        exit 3
    fi
    figure() { echo "$line" | sed -n "s#.*$1.*#\1#p"; }
    cells_matched=$(figure 'cells \([0-9]*\)/[0-9]* matched')
    cells_total=$(figure 'cells [0-9]*/\([0-9]*\) matched')
    paths=$(figure 'IOPATH \([0-9]*\) (')
    paths_applied=$(figure 'IOPATH [0-9]* (\([0-9]*\) applied')
    wires=$(figure 'INTERCONNECT/PORT \([0-9]*\) (')
    wires_applied=$(figure 'INTERCONNECT/PORT [0-9]* (\([0-9]*\) applied')
    checks_applied=$(figure 'TIMINGCHECK [0-9]* (\([0-9]*\) applied')
    empty=$(figure 'empty selected delval components \([0-9]*\)')
    macros=$(figure 'macro shells: \([0-9]*/[0-9]*\) matched')
    echo "SDF cells matched $cells_matched of $cells_total, macros $macros"
    echo "SDF paths applied $paths_applied of $paths, wires applied $wires_applied of $wires," \
        "timing checks $checks_applied, delay values left empty $empty"
    if [ -z "$cells_total" ] || [ "${cells_matched:-0}" -eq 0 ] || [ "$cells_matched" -ne "$cells_total" ] \
        || [ "${paths_applied:-0}" -eq 0 ] || [ $(( 100 * paths_applied )) -lt $(( 99 * paths )) ] \
        || [ $(( 100 * ${wires_applied:-0} )) -lt $(( 99 * ${wires:-1} )) ] \
        || [ $(( 100 * ${empty:-0} )) -gt $(( 2 * (paths + wires) )) ]; then
        echo "FAIL $sdf is not annotated: $line"
        exit 3
    fi
    echo "SDF timing violations $(tail -n +2 "$report" 2>/dev/null | grep -c .) (reported, not acted on)"
fi
