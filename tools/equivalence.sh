#!/usr/bin/env bash
# Isar-Demod equivalence hook
#
#   tools/equivalence.sh NETLIST STAGES WORK RTL...

set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$3
shift 3
rtl=$(realpath "$@")
top=${EQUIVALENCE_TOP:-isar_demod}
threads=${EQUIVALENCE_THREADS:-4}
budget=${EQUIVALENCE_BUDGET:-1800}
scan_outputs=scan_out
kit=$PDK_ROOT/sky130A/libs.ref
libs=(
    "$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
    "$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
    "$kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
)
template=$(realpath "$(dirname "$0")/equivalence.yaml")

# Work in the real folder, with the inputs one folder below
# eqcheck refuses a path through a symbolic link (build/ is one) and inputs
# that lie in its working folder.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/in"
cd "$work"

# Write the reference without the scan outputs
echo "writing the reference of $top"
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port $scan_outputs \
    --findings in/findings.txt -o in/ref.v $rtl > ref.log 2>&1 || { tail -20 ref.log; exit 1; }

# Copy the netlist with the scan outputs as plain wires
# The chains drive them from the flops, while the RTL ties them low.
echo "copying $netlist without $scan_outputs"
python3 - "$netlist" in/net.v $scan_outputs <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header, bracket, body = text.partition(");")
for port in ports:
    header, count = re.subn(r",\s*\\?" + re.escape(port) + r"\s*(?=,|$)", "", header)
    body, declared = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body)
    if not count or not declared:
        sys.exit(f"port {port} not found in {source}")
open(target, "w").write(header + bracket + body)
EOF

# Link the stages of synthesis as hints
cp -rl "$stages" in/stages 2>/dev/null || cp -r "$stages" in/stages

# Fill in the job
quoted=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${quoted%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    "$template" > job.yaml

# Prove, and pass only on exit 0
echo "proving $(basename "$netlist") against the RTL, at most $budget s"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck exit $status after $(( $(date +%s) - start )) s"
grep -i "verdict" run.log | tail -1
exit $status
