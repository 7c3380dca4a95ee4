#!/bin/bash
# The 100 MHz grade's modules against release 1.1's. coreg_ingest keeps
# every register, so it is proved equal register by register. A proof of
# the phase calculator's multipliers did not end, so it is compared cycle
# by cycle in simulation over 300,000 operand pairs, which is no proof.
# Each check also runs on a copy with one operator changed, and must fail
# there.
set -u
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
source tests/expect.sh

# $1 module, $2 grade source, $3 proof; writes the yosys script's log
prove() {
    local module=$1 grade=$2 proof=$3
    sed "s/module $module/module ${module}_gold/" "rtl/$module.sv" >"$work/gold.sv"
    sed "s/module $module/module ${module}_gate/" "$grade" >"$work/gate.sv"
    cat >"$work/proof.ys" <<EOF
read_slang rtl/coreg_pkg.sv $work/gold.sv $work/gate.sv --top ${module}_gold --top ${module}_gate
proc
opt_clean
async2sync
$proof
EOF
    local status=0
    yosys -l "$work/proof.log" "$work/proof.ys" >/dev/null 2>&1 || status=1
    grep -E 'unproven|proven and|SAT proof finished|ERROR' "$work/proof.log" | tail -n 3
    return $status
}

ingest_proof='equiv_make coreg_ingest_gold coreg_ingest_gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert'

# $1 grade source of coreg_phase_calc
compare() {
    sed "s/module coreg_phase_calc/module coreg_phase_calc_gold/" rtl/coreg_phase_calc.sv >"$work/gold.sv"
    rm -rf "$work/obj"
    verilator --binary -Wno-fatal -Wno-lint -Wno-style --top-module phase_calc_compare_tb --Mdir "$work/obj" \
        rtl/coreg_pkg.sv "$work/gold.sv" "$1" tests/phase_calc_compare_tb.sv >"$work/build.log" 2>&1 \
        || { tail -n 5 "$work/build.log"; return 2; }
    "$work/obj/Vphase_calc_compare_tb" | grep -E 'COMPARE|mismatch' | tail -n 3
    return "${PIPESTATUS[0]}"
}

expect 0 ingest_equal 'are proven and 0 are unproven' prove coreg_ingest rtl100/coreg_ingest.sv "$ingest_proof"
expect 0 phase_calc_equal 'COMPARE PASS' compare rtl100/coreg_phase_calc.sv

# One operator changed in each
sed 's/assign idle_if\[0\]\[pop\] = ~burst \&/assign idle_if[0][pop] = burst \&/' rtl100/coreg_ingest.sv >"$work/bad_ingest.sv"
sed 's/(45.(cross_high) << 8)/(45'"'"'(cross_high) << 7)/' rtl100/coreg_phase_calc.sv >"$work/bad_phase.sv"
cmp -s rtl100/coreg_ingest.sv "$work/bad_ingest.sv" && { echo "FAIL: the bad coreg_ingest copy is unchanged"; exit 1; }
cmp -s rtl100/coreg_phase_calc.sv "$work/bad_phase.sv" && { echo "FAIL: the bad coreg_phase_calc copy is unchanged"; exit 1; }
expect 1 ingest_bad_idle '[1-9][0-9]* unproven' prove coreg_ingest "$work/bad_ingest.sv" "$ingest_proof"
expect 1 phase_calc_bad_shift 'COMPARE FAIL' compare "$work/bad_phase.sv"

finish
