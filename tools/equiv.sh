#!/usr/bin/env bash
# ==============================================================================
# equiv.sh : stitched netlist against the RTL
# ==============================================================================
# Arguments: job folder, netlist, synthesis stages.
# Environment: TOP, RTL_FILES, LIB_FILES, MACRO_LIBS, BLACKBOXES, CLOCKS, THREADS.
set -euo pipefail

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so the job runs in the real folder with its inputs one level down.
job=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
root=$(pwd)
rm -rf "$job"
mkdir -p "$job/in"

libs=()
for lib in $LIB_FILES $MACRO_LIBS; do
  libs+=(--lib "$(realpath "$lib")")
done
boxes=()
for box in $BLACKBOXES; do
  boxes+=(--blackbox "$box")
done

# ------------------------------------------------------------------------------
# Reference and candidate
# ------------------------------------------------------------------------------
# Scan outputs are tied low in the RTL and driven by the chains in the
# netlist, so both sides lose them.
gatesyn ref --top "$TOP" "${libs[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$job/in/ref.found" -o "$job/in/ref.v" $RTL_FILES > "$job/ref.log" 2>&1
python3 "$root/scripts/drop_ports.py" --top "$TOP" --port scan_out "$netlist" > "$job/in/net.v"
cp -r "$stages" "$job/in/stages"

# Where the RTL leaves a value open, any value of the netlist passes.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$job/in/ref.found"; then
  golden_x=dont_care
fi

lib_list=$(for lib in $LIB_FILES $MACRO_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
clock_list=$(for clock in $CLOCKS; do printf "'%s', " "$clock"; done)

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# Registers are free (mode replace), because synthesis drops registers that
# nothing reads, which a paired job refuses. Several clocks, so control_rule
# is off: glitches and crossings are left to timing and the crossing check.
# scan_en is held low for the function.
cat > "$job/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1500
report_json: report.json
log_file: equiv.log
EOF

cd "$job"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: exit $status, not proved (only 0 passes)"
  exit 1
fi
echo "equivalence: proved"
