#!/usr/bin/env bash
# The driver cut check on a routed DEF with one tree driver's rows undone
#
# Usage: driver_cuts_layout.sh DEF PLAN WORK_DIR
set -euo pipefail

def=$1
plan=$2
work=$3
here=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
mkdir -p "$work"

check() {
  python3 "$here/scripts/check_driver_cuts.py" \
    --tech-lef "$kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef" \
    --cell-lef "$kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef" \
    --cell-lef "$kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
    --def "$1" --plan "$plan" --report "$2"
}

# The routed DEF as it stands
if ! check "$def" "$work/as_built.txt" > "$work/as_built.log"; then
  echo "driver cuts probe: FAIL, the routed DEF itself is below plan"
  tail -5 "$work/as_built.log"
  exit 1
fi

# The first planned driver's mcon row put back to one cut
python3 - "$def" "$plan" "$work/undone.def" > "$work/undone.txt" <<'PY'
import re
import sys

source, plan, out = sys.argv[1:]
rows = [line.split("\t") for line in open(plan) if not line.startswith(("#", "net\t"))]
net = rows[0][0]
text = open(source).read()
start = re.search(r"^\s*- " + re.escape(net) + r" ", text, re.M)
if not start:
    sys.exit(f"{net} not in the DEF")
end = text.index(";\n", start.start())
statement = text[start.start():end]
edited, count = re.subn(r"\bem_L1M1_PR_\S+", "L1M1_PR", statement, count=1)
if count != 1:
    sys.exit(f"{net} has no mcon row to undo")
open(out, "w").write(text[:start.start()] + edited + text[end:])
print(net, rows[0][1])
PY
read -r net driver < "$work/undone.txt"

status=0
check "$work/undone.def" "$work/undone_report.txt" > "$work/undone.log" || status=$?
if [ "$status" -eq 1 ] && grep -q "below plan: $net " "$work/undone.log"; then
  grep "below plan: $net " "$work/undone.log"
  echo "driver cuts probe: PASS, the check fails on $driver with its mcon row undone"
else
  echo "driver cuts probe: FAIL, exit $status on the undone DEF"
  tail -5 "$work/undone.log"
  exit 1
fi
