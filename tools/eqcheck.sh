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
sram_lib=$(realpath "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib")

# the checker refuses paths through links and inputs beside its job, so work in the
# resolved folder with every input one level down
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

gatesyn ref --top dpf --lib "$cell_lib" --lib "$sram_lib" -G "KERNEL_TAPS=$taps" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"
cp "$netlist" "$work/in/netlist.v"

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
status=0
for mode in 0 1; do
    cat > "$work/job_test_mode_$mode.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: dpf
verilog_design2_top: dpf
liberty_files: ['$cell_lib', '$sram_lib']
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
JOB
    (cd "$work" && eqcheck --config "job_test_mode_$mode.yaml") || status=$?
    [ "$status" -eq 0 ] || break
done
exit "$status"
