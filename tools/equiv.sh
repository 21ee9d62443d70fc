#!/bin/bash
set -euo pipefail

netlist=$(realpath "$1")
folder=$(realpath -m "$2")
tools=$(dirname "$(realpath "$0")")
top=pagosa_l1d

rm -rf "$folder"
mkdir -p "$folder/in"

kit=$(realpath "$KIT")
stages=$(realpath -e "$STAGES")
libraries=("$kit"/lib/*_SS_*.lib "$kit"/lib/fakeram*.lib)
library_flags=()
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
done

# reference and netlist without scan_out, which only the layout drives
gatesyn ref --top $top -G HALT_BITS="$HALT_BITS" --remove-port scan_out "${library_flags[@]}" \
    -o "$folder/in/ref.v" --findings "$folder/in/findings.txt" $RTL
python3 "$tools/drop_ports.py" "$netlist" scan_out > "$folder/in/net.v"

# An x in the reference is a value that the language leaves free, such as a
# read past the end of ECO 2's six-entry dirty-bit queue, so the netlist may
# hold any value there.  Under golden_x: free it would have to match them all.
golden_x=free
if grep '^x ' "$folder/in/findings.txt"; then
    golden_x=dont_care
fi

# eqcheck refuses inputs in its own folder and paths through links
cd "$folder"
library_list=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, pclk]
constants: {scan_en: 0}
control_rule: off
hints: ['$stages']
budget_wall_s: 3600
threads: 8
report_json: report.json
log_file: equiv.log
JOB
eqcheck --config job.yaml
