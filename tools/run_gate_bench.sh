#!/bin/sh
# Bench run on a layout netlist
#
#   tools/run_gate_bench.sh NETLIST TEST LOG [+plusarg ...]
#
# A zero-delay, four-state run of one bench test on a netlist written from
# the layout, with the kit's cell models and the bench's SRAM models. It
# exits 0 only if the bench passed.

set -e
cd "$(dirname "$0")/.."

netlist=$1
test=$2
log=$3
if [ -z "$netlist" ] || [ -z "$test" ] || [ -z "$log" ]; then
    echo "FAIL give NETLIST, TEST and LOG"
    exit 2
fi
[ $# -ge 3 ] && shift 3
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams="tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
for file in "$netlist" $cells/primitives.v $cells/sky130_fd_sc_hd.v $srams tb/isar_demod_tb.sv \
    tests/cases/$test.stim.hex tests/cases/$test.exp.hex; do
    if [ ! -s "$file" ]; then
        echo "FAIL missing or empty input $file"
        exit 2
    fi
done

# Flops get a unit delay, so that no flop behind a deeper clock branch
# samples a value of the same edge
mkdir -p "$(dirname "$log")"
start=$(date +%s)
status=0
poppy sim -DFUNCTIONAL -DUNIT_DELAY=#1 -nospecify "$netlist" $cells/primitives.v $cells/sky130_fd_sc_hd.v \
    $srams tb/isar_demod_tb.sv --timescale 1ns/1ps --top isar_demod_tb --seed 1 --threads 4 --build-threads 4 \
    +test="$test" +period_ns=9.523 "$@" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# Judge the bench's verdict, which the simulator's own warnings may follow
verdict=$(grep '^BENCH ' "$log" | tail -1)
if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "$test on $netlist: pass, $seconds s"
    exit 0
fi
echo "$test on $netlist: FAIL (simulator status $status), $seconds s, see $log"
exit 1
