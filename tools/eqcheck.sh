#!/usr/bin/env bash
set -euo pipefail

work=$1       # folder of the proof
netlist=$2    # the layout's netlist
stages=$3     # synthesis stages, as hints
shift 3       # the RTL files follow

# The checker refuses inputs reached through a link or lying in its own
# folder, so it runs in the real folder with its inputs one below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# REFERENCE
# The scan outputs are tied in the RTL and driven by the chains in the
# layout, so both sides are compared without them.
parameters=()
for setting in ${SYNTH_PARAMETERS:-}; do
  parameters+=(-G "$setting")
done
gatesyn ref --top "$DESIGN" --threads "$THREADS" $(printf -- '--lib %s ' $LIB_FILES) "${parameters[@]}" \
  --remove-port scan_out --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@"
python3 flow/strip_ports.py --ports scan_out -o "$work/in/net.v" "$netlist"
cp -r "$stages" "$work/in/stages"

# JOB
libs=$(printf "'%s', " $LIB_FILES)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'apb_clk', 'tck']
constants: {${EQUIV_CONSTANTS:-scan_en: 0}}
control_rule: off
hints: ['in/stages']
threads: $THREADS
budget_wall_s: ${EQUIV_BUDGET_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# PROOF
# Only exit 0 is a proof: 1 is a difference and 2 no answer.
cd "$work"
eqcheck --config job.yaml
