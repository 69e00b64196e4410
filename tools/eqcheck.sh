#!/usr/bin/env bash
set -euo pipefail

netlist=$(realpath "${1:?netlist}")
work=${2:?work folder}
taps=${3:?kernel taps}
stages=${4:-}
shift 4
[ "${1:-}" = "--" ] && shift

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$(realpath "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
sram_libs=()
lib_args=(--lib "$cell_lib")
for memory in ${EQCHECK_MEMORIES:-RM_IHPSG13_1P_512x64_c2_bm_bist}; do
    sram_libs+=("$(realpath "$kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib")")
    lib_args+=(--lib "${sram_libs[-1]}")
done

# the checker refuses paths through links and inputs beside its job, so work in the
# resolved folder with every input one level down
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# outputs that the RTL ties off and layout drives (the scan outputs after stitching) are
# taken off the reference and made internal wires in a copy of the netlist
removed=()
for port in ${EQCHECK_REMOVE_PORTS:-}; do
    removed+=(--remove-port "$port")
done

gatesyn ref --top dpf "${lib_args[@]}" -G "KERNEL_TAPS=$taps" \
    --findings "$work/in/findings.txt" "${removed[@]}" -o "$work/in/ref.v" "$@"
python3 - "$netlist" "$work/in/netlist.v" ${EQCHECK_REMOVE_PORTS:-} <<'PY'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header_end = text.index(");") + 2
header, body = text[:header_end], text[header_end:]
for port in ports:
    header, count = re.subn(r",\s*%s\b" % re.escape(port), "", header)
    body, declared = re.subn(r"^(\s*)output(\s+(\[[^]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                             count=1, flags=re.M)
    if count != 1 or declared != 1:
        sys.exit("cannot take port %s off the netlist (%d in the header, %d declared)" % (port, count, declared))
open(target, "w").write(header + body)
PY

# scan flops are compared in functional mode
held=${EQCHECK_CONSTANTS:-}
if grep -q 'sg13g2_sdf' "$work/in/netlist.v" && [[ "$held" != *scan_en* ]]; then
    held="${held:+$held, }scan_en: 0"
fi

hints=""
if [ -n "$stages" ] && [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# test_mode is static, and the reset bypass mux that it selects is a plain mux2 cell,
# which the checker takes as able to pulse on a change of select. Prove each of its two
# values in a job of its own instead of turning the pulse rule off for the whole design.
# the lockup latches of stitched chains have no partner in the RTL, which the control
# rule refuses; EQCHECK_CONTROL_RULE=off drops it for a routed netlist, whose controls the
# placed netlist's proof has covered with the rule on
control=""
[ "${EQCHECK_CONTROL_RULE:-on}" = off ] && control="control_rule: off"

status=0
for mode in 0 1; do
    cat > "$work/job_test_mode_$mode.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: dpf
verilog_design2_top: dpf
liberty_files: ['$cell_lib'$(printf ", '%s'" "${sram_libs[@]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk]
constants: {test_mode: $mode${held:+, $held}}
threads: ${THREADS:-4}
budget_wall_s: ${EQCHECK_BUDGET_S:-3600}
report_json: report_test_mode_$mode.json
log_file: eqcheck_test_mode_$mode.log
$hints
$control
JOB
    (cd "$work" && eqcheck --config "job_test_mode_$mode.yaml") || status=$?

    # the verdict in the project's terms, for the landing summary
    python3 - "$work/report_test_mode_$mode.json" "$status" > "$work/verdict_test_mode_$mode.txt" <<'PY'
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    report = {}
equal = report.get("verdict") == "EQUIVALENT" and report.get("exit_code") == 0 and sys.argv[2] == "0"
print("equal" if equal else "not proved equal")
PY
    [ "$status" -eq 0 ] || break
done
exit "$status"
