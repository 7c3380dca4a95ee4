#!/bin/bash
# Equivalence of a synthesized or placed netlist with the RTL, by eqcheck
#
# Words: threads=N netlist=FILE stages=DIR lib=DIR out=DIR golden_x=free|dont_care
#        hold=PORT,.. drop=PORT,..
set -euo pipefail

threads=4
golden_x=free
netlist=build/synth/coreg.v
stages=build/synth/stages
lib=build/lib
out=build/equiv
hold=
drop=
for word in "$@"; do
    declare "${word%%=*}=${word#*=}"
done

sram=sky130_sram_2kbyte_1rw1r_32x512_8
sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
cell_lib=$lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sources=(rtl/coreg_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/coreg_pkg.sv$'))
IFS=, read -r -a held <<<"$hold"
IFS=, read -r -a dropped <<<"$drop"

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with every input one level below
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
cp "$cell_lib" "$work/in/cells.lib"
cp "$sram_lib" "$work/in/sram.lib"

# Netlist copy
#
# Taps and other cells without a connection carry no logic and have no
# Liberty view, so they are left out. A dropped port becomes a plain wire,
# which keeps its drivers, since the reference lacks it too.
python3 - "$netlist" "$work/in/net.v" "${dropped[@]}" <<'EOF'
import re
import sys

source, target, *dropped = sys.argv[1:]
text = open(source).read()
text = re.sub(r"(?m)^[ \t]*[A-Za-z_][\w$]*[ \t]+\S+[ \t]*\(\);[ \t]*\n", "", text)
for port in dropped:
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"the netlist has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(rf"(?m)^([ \t]*)output([ \t]+(?:\[[^\]]*\][ \t]*)?{re.escape(port)}[ \t]*;)",
                          r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
open(target, "w").write(text)
EOF

removed=()
for port in "${dropped[@]}"; do
    removed+=(--remove-port "$port")
done
gatesyn ref --top coreg --lib "$cell_lib" --lib "$sram_lib" --threads "$threads" "${removed[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" 2>"$work/ref.log"

constants=
if [ ${#held[@]} -gt 0 ]; then
    constants="constants: {$(printf '%s: 0, ' "${held[@]}" | sed 's/, $//')}"
fi

cat >"$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'coreg'
verilog_design2_top: 'coreg'
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'cfg_clk']
control_rule: off
$constants
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml >result.txt 2>&1 || status=$?
tail -n 20 result.txt
exit $status
