#!/usr/bin/env bash
# Proof that a mutant changes no output
#
#   tools/prove_mutant.sh MODULE PATCH WORK RTL...
#
# Exit 0 proved, 1 a difference, 2 no answer, 3 the run could not be set up.

set -euo pipefail

module=$1
mutation=$(realpath "$2")
work=$3
shift 3
rtl=$(realpath "$@")
threads=${PROVE_THREADS:-4}
budget=${PROVE_BUDGET:-900}
kit=$PDK_ROOT/sky130A/libs.ref
libs=(
    "$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
    "$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
    "$kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
)

# Work in the real folder, with the inputs one folder below
# eqcheck refuses a path through a symbolic link (build/ is one) and inputs
# that lie in its working folder.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/original" "$work/mutant" "$work/in" "$work"/*.log "$work"/*.json "$work"/*.yaml
mkdir "$work/original" "$work/mutant" "$work/in"
cd "$work"

# Copy the RTL twice and mutate one copy
echo "applying $(basename "$mutation") to a copy of the RTL"
cp $rtl original/
cp $rtl mutant/
patch -d mutant -p1 --fuzz=0 --no-backup-if-mismatch -r - < "$mutation" > patch.log 2>&1 \
    || { cat patch.log; echo "FAIL the mutation does not apply"; exit 3; }
if diff -r original mutant > mutation.diff; then
    echo "FAIL the mutation changed nothing"
    exit 3
fi
sed -n -e 's/^< /    was: /p' -e 's/^> /    now: /p' mutation.diff

lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# Write both designs as references
for design in original mutant; do
    echo "writing the reference of $module from the $design RTL"
    gatesyn ref --top "$module" "${lib_flags[@]}" --findings "in/$design.findings" -o "in/$design.v" \
        "$design"/*.sv > "ref_$design.log" 2>&1 || { tail -20 "ref_$design.log"; exit 3; }
done

# Take the clocks, resets and scan controls from the module's inputs
# The run starts in reset and the resets are free after it. With two clocks
# eqcheck counts no tick of the reset.
inputs=$(sed -n 's/^ *input *\(\[[^]]*\] *\)\?\([A-Za-z0-9_]*\);$/\2/p' in/original.v)
clocks=$(printf '%s\n' $inputs | { grep -E '^([a-z_]+_)?clk$' || true; } | paste -sd' ')
resets=$(printf '%s\n' $inputs | { grep -E '^(rst_n|axil_rst_n)$' || true; } | sed 's/$/: 0/' | paste -sd, | sed 's/,/, /g')
constants=$(printf '%s\n' $inputs | { grep -E '^(scan_en|scan_mode)$' || true; } | sed 's/$/: 0/' | paste -sd, | sed 's/,/, /g')
[ -n "$clocks" ] && [ -n "$resets" ] || { echo "FAIL $module has no clock or no reset among its inputs"; exit 3; }
echo "clocks $clocks, resets {$resets}, held {${constants:-nothing}}"

# Synthesize the mutant, keeping every register with its polarity
echo "synthesizing the mutant"
{
    echo "set_thread_count $threads"
    for lib in "${libs[@]}"; do
        echo "read_liberty $lib"
    done
    echo "set_register_policy keep"
    echo "set_keep_registers"
    echo "set_design_rules -same_polarity -no_loops"
    echo "read_rtl -top $module [glob mutant/*.sv]"
    echo "synthesize -effort low -stages in/stages"
    echo "write_netlist -flat in/netlist.v"
} > synth.tcl
gatesyn synth.tcl > synth.log 2>&1 || { tail -20 synth.log; exit 3; }
grep -o 'FLOW-040.*' synth.log | sed 's/^/    /' || true

# Fill in a job: $1 golden, $2 job name
write_job() {
    local quoted_libs quoted_clocks
    quoted_libs=$(printf "'%s', " "${libs[@]}")
    quoted_clocks=$(printf "'%s', " $clocks)
    cat > "$2.yaml" <<EOF
input_paths:
  - ['in/$1.v', 'in/$1.v.boxes']
  - ['in/netlist.v', 'in/$1.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [${quoted_libs%, }]
mode: reset
reset: {$resets}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: [${quoted_clocks%, }]
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: '$2.json'
log_file: '$2.log'
trace_vcd: '$2.vcd'
EOF
    if [ -n "$constants" ]; then
        echo "constants: {$constants}" >> "$2.yaml"
    fi
}

# Run a job and print its verdict: $1 job name, $2 what it proves
run_job() {
    local start status=0
    echo "proving $2, at most $budget s"
    start=$(date +%s)
    eqcheck --config "$1.yaml" > "$1.run.log" 2>&1 || status=$?
    echo "    eqcheck exit $status after $(( $(date +%s) - start )) s"
    grep -h -o -E 'Verdict: .*|Found difference for PO: .*|diagnosis: .*' "$1.run.log" | sed 's/^/    /' | head -4
    python3 - "$1.json" <<'EOF' || true
import json
import sys

report = json.load(open(sys.argv[1]))
for key in ("why", "claim", "hints"):
    if report.get(key):
        print(f"    {key}: {report[key][:300]}")
for assumption in report.get("assumes", []):
    print(f"    assumes: {assumption}")
EOF
    return $status
}

# Check the synthesis of the mutant, then the mutant against the RTL
write_job mutant synthesis
run_job synthesis "the netlist of the mutant against the mutated RTL" \
    || { echo "FAIL the netlist of the mutant is not proved equal to its RTL"; exit 3; }
write_job original mutant
status=0
run_job mutant "the mutant against the unmodified RTL at the ports of $module" || status=$?
case $status in
0) echo "PASS $module: the mutant changes no output" ;;
1) echo "FAIL $module: the mutant changes an output" ;;
*) echo "FAIL $module: no proof (eqcheck exit $status)" ;;
esac
exit $status
