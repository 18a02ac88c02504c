#!/bin/bash
# usage: tools/equiv.sh NETLIST OUTPUT_FOLDER [HINTS_FOLDER]
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tools/equiv.sh NETLIST OUTPUT_FOLDER [HINTS_FOLDER]" >&2
  exit 2
fi
root="$(cd "$(dirname "$0")/.." && pwd)"
netlist="$(realpath "$1")"
hints="${3:-}"
threads="${EQUIV_THREADS:-4}"
budget="${EQUIV_BUDGET_S:-3600}"
kit="$PDK_ROOT/sky130A/libs.ref"
cell_lib="$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
macro_lib="$root/build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

# The checker refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real output folder with every input copied one folder below.
mkdir -p "$2"
work="$(realpath "$2")"
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$cell_lib" "$macro_lib" "$work/in/"
cell_lib="$work/in/$(basename "$cell_lib")"
macro_lib="$work/in/$(basename "$macro_lib")"

# reference from the RTL, without the scan outputs
# RTL_ROOT can name an exported older tree, for a netlist synthesized before the last RTL change.
rtl_root="$(realpath "${RTL_ROOT:-$root}")"
# EQUIV_DESIGN names the level's design file, which gives the RTL files and the top.
design="${EQUIV_DESIGN:-design.json}"
rtl_files=$(cd "$rtl_root" && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
top=$(cd "$rtl_root" && python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
(cd "$rtl_root" && ${SYNTH:-gatesyn} ref --top "$top" --lib "$cell_lib" --lib "$macro_lib" \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl_files) \
  > "$work/ref.log" 2>&1 || { echo "equiv: reference not written, see $work/ref.log" >&2; exit 5; }

# netlist copy without the scan outputs
# scan_out stays as an internal wire, so the chain ends that drive it are left in place.
TOP="$top" perl -0777 -pe '
  s{^(module \Q$ENV{TOP}\E\s*\([^;]*?)\);}{my $h = $1; $h =~ s/,\s*scan_out\b//; $h =~ s/\bscan_out\s*,\s*//; "$h);"}me;
  s{^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)}{$1wire$2}m or exit 3;
' "$netlist" > "$work/in/netlist.v" || { echo "equiv: no scan_out output in $netlist" >&2; exit 5; }
if head -c 100000 "$work/in/netlist.v" | grep -q "output.*scan_out\|^ *scan_out)\|scan_out,"; then
  echo "equiv: scan_out still an output of the netlist copy" >&2
  exit 5
fi

# clock gate copies
# The clock stage copies each clock gate for every cluster of its registers. The copies are
# folded back into their originals after a check that each is driven like its original.
python3 "$root/scripts/merge_gate_copies.py" "$work/in/netlist.v" "$work/in/netlist.merged.v" \
  || { echo "equiv: clock gate copies not folded" >&2; exit 5; }
mv "$work/in/netlist.merged.v" "$work/in/netlist.v"

hint_line=""
if [ -n "$hints" ]; then
  cp -r "$(realpath "$hints")" "$work/in/hints"
  hint_line="hints: ['in/hints']"
fi

# job
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['in/$(basename "$cell_lib")', 'in/$(basename "$macro_lib")']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_dsp', 'clk_ring']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
report_json: 'report.json'
log_file: 'equiv.log'
threads: $threads
budget_wall_s: $budget
$hint_line
EOF

cd "$work"
start=$(date +%s)
set +e
${EQUIV:-eqcheck} --config job.yaml > run.log 2>&1
status=$?
set -e
echo "equiv: exit $status after $(( $(date +%s) - start )) s, log $work/run.log"
tail -5 run.log
exit $status
