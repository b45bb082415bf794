#!/bin/sh
# Testbench runs
#
#   tools/run_bench.sh [verilator | poppy | poppy-random] [test ...]
#
# Logs go to $BENCH_OUT/SIMULATOR (default build/bench). $BENCH_PLUSARGS
# is passed to every run.

set -e
cd "$(dirname "$0")/.."

simulator=${1:-verilator}
[ $# -gt 0 ] && shift
tests=${*:-"workload dqpsk wrap leak resets lanes ready stall mixed counters credits"}
period=9.523
out=${BENCH_OUT:-build/bench}/$simulator
mkdir -p "$out"

# build the Verilator bench once, as sign-off does
if [ "$simulator" = verilator ]; then
    echo "building the bench in $out"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module isar_demod_tb \
        --Mdir "$out/obj" -o bench -f tb/files.f > "$out/build.log" 2>&1 \
        || { tail -20 "$out/build.log"; exit 1; }
fi

# run each test and judge its last line
failed=0
total=0
for test in $tests; do
    log=$out/$test.log
    start=$(date +%s.%N)
    case $simulator in
    verilator)
        "$out/obj/bench" +test=$test +period_ns=$period $BENCH_PLUSARGS > "$log" 2>&1 || true ;;
    poppy)
        poppy sim -f tb/files.f --timescale 1ns/1ps --top isar_demod_tb --seed 1 --threads 4 --build-threads 4 \
            +test=$test +period_ns=$period $BENCH_PLUSARGS > "$log" 2>&1 || true ;;
    poppy-random)
        # two-state from a random start, as the gate-level runs of sign-off
        poppy sim -f tb/files.f --timescale 1ns/1ps --top isar_demod_tb --seed 2 --threads 4 --build-threads 4 \
            --two-state=random:2 --two-state-module isar_demod +test=$test +period_ns=$period $BENCH_PLUSARGS \
            > "$log" 2>&1 || true ;;
    *)
        echo "unknown simulator $simulator"; exit 2 ;;
    esac
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(sed '/^- .*Verilog \$finish/,$d' "$log" | grep -v '^\s*$' | tail -1)
    figure=$(grep '^FIGURE' "$log" || true)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        printf '%-10s pass  %6.1f s  %s\n' "$test" "$seconds" "$figure"
    else
        printf '%-10s FAIL  %6.1f s  see %s\n' "$test" "$seconds" "$log"
        failed=1
    fi
done
printf 'all runs  %6.1f s\n' "$total"
exit $failed
