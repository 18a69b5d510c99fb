#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eqcheck.sh  Equivalence of a flow netlist with the RTL
# ----------------------------------------------------------------------------

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST STAGES WORK" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd -P)
netlist=$(realpath "$1")
stages=$(realpath "$2")
threads=${EQCHECK_THREADS:-4}
budget=${EQCHECK_BUDGET_S:-1800}

test -f "$netlist" || { echo "eqcheck.sh: no netlist $netlist" >&2; exit 2; }
test -d "$stages"  || { echo "eqcheck.sh: no stages folder $stages" >&2; exit 2; }

# Design and libraries
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$root/design.json")
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
includes=$(python3 -c 'import json, sys; print(" ".join("-I" + folder for folder in json.load(open(sys.argv[1])).get("inc", [])))' "$root/design.json")

kit=$(realpath "$PDK_ROOT/ihp-sg13g2/libs.ref")
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Work folder
# eqcheck refuses paths through a symbolic link and inputs beside the job,
# so the job runs in the real folder with its inputs one level below.
rm -rf "$3"
mkdir -p "$3/in"
work=$(realpath "$3")

# Reference without the scan outputs
(cd "$root" && gatesyn ref --top "$top" --lib "$cells" --lib "$sram" \
  --remove-port scan_out --threads "$threads" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $includes $sources) \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log" >&2; exit 4; }

# A placed DEF is written out as Verilog first
if [[ "$netlist" == *.def ]]; then
  cat > "$work/def_to_verilog.tcl" <<TCL
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $netlist
write_verilog $work/layout.v
TCL
  openroad -no_init -no_splash -exit "$work/def_to_verilog.tcl" > "$work/def_to_verilog.log" 2>&1 \
    || { tail -20 "$work/def_to_verilog.log" >&2; exit 5; }
  netlist=$work/layout.v
fi

# Netlist copy without the scan outputs
python3 "$root/tools/eqcheck_strip.py" "$netlist" "$work/in/net.v" "$top" scan_out || exit 5

cp -r "$stages" "$work/in/stages"

# Job
# The scan flops act as the RTL only while scan_en is low, so it is held.
# With both clocks listed, control_rule must be off, and glitches and
# crossings are left to the crossing check and the testbench.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Proof
# Only exit 0 is a pass. A time-out or an undecided point ends as 2.
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
if ! grep -h "Verdict:" "$work/run.log"; then
  echo "eqcheck.sh: eqcheck printed no verdict, see $work/run.log" >&2
  [ $status -ne 0 ] || status=5
fi
exit $status
