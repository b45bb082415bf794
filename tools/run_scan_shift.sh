#!/bin/sh
# Scan flush simulation
#
#   tools/run_scan_shift.sh WORK BENCH_TOP FILE ...
#
# The log goes to WORK/simulation.log.

work=$1
top=$2
shift 2
log=$work/simulation.log
mkdir -p "$work"

# cell models without timing, flops with a unit delay
echo "simulating $top, log in $log"
start=$(date +%s)
status=0
poppy sim -DFUNCTIONAL -DUNIT_DELAY=#1 -nospecify --timescale 1ns/1ps --top "$top" --seed 1 \
    --threads 4 --build-threads 4 "$@" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

grep -v "warning" "$log" | tail -20
if [ $status -ne 0 ]; then
    echo "simulation FAILED (exit $status) in $seconds s, see $log"
    exit $status
fi
echo "simulation ended in $seconds s"
