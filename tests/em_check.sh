#!/bin/bash
# Electromigration check against a small layout and changed copies of it
set -u
cd "$(dirname "$0")/.."

work=build/tests/em_check
case_dir=tests/cases/own_checks/em
kit=$PDK_ROOT/sky130A/libs.ref
source tests/expect.sh

check() {
    local signoff=$1 nets=$2
    shift 2
    check_def "$case_dir/em.def" "$signoff" "$nets" "$@"
}
check_def() {
    local def=$1 signoff=$2 nets=$3
    shift 3
    python3 scripts/check_em.py --tech-lef "$kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef" \
        --macro-lef "$kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
        --cell-lef "$kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef" \
        --liberty "$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib" \
        --def "$def" --signoff "$signoff" --nets "$nets" --pins "$case_dir/pins.tsv" \
        --spef "$case_dir/fast.spef" --spef "$case_dir/slow.spef" --supply VDD --layout em_case \
        --report "$work/report.txt" "$@"
}

# A clock net of two sinks: the driver's cut carries the whole net, the
# cut onto a sink only that sink, until a second path closes a loop
tree_detail() {
    check_def "$case_dir/tree.def" "$case_dir/signoff" "$case_dir/nets.tsv" --detail "$work/tree.tsv" "$@"
    local status=$?
    grep -P '^tree\t' "$work/tree.tsv"
    return $status
}
sed 's/^      NEW li1 ( 17280 16670 ) L1M1_PR ;/      NEW li1 ( 17280 16670 ) L1M1_PR\n      NEW met1 ( 12460 15160 ) ( 15280 * ) ( * 18170 ) ;/' \
    "$case_dir/tree.def" >"$work/loop.def"

# Variants: a via4 cut at 1.5 mA, a net with a large load, a line that
# cannot be read, and a segment on no supply wire
copy() {
    rm -rf "$work/$1"
    cp -r "$case_dir/signoff" "$work/$1"
}
copy hot_via
sed -i 's/^met4,10.0000,10.0000,met5,10.0000,10.0000,1.000e-03/met4,10.0000,10.0000,met5,10.0000,10.0000,1.500e-03/' \
    "$work/hot_via/ir/VDD.current.csv"
copy bad_line
echo 'met4,10.0000,12.0000,met4' >>"$work/bad_line/ir/VDD.current.csv"
copy off_wire
echo 'met4,14.0000,5.0000,met4,14.0000,8.0000,1.000e-04' >>"$work/off_wire/ir/VDD.current.csv"
# Three cuts at the crossing share what the solver gives one connection
copy three_cuts
sed -i 's/^met4,10.0000,10.0000,met5,10.0000,10.0000,1.000e-03/met4,10.0000,8.4000,met5,10.0000,10.0000,3.000e-03/' \
    "$work/three_cuts/ir/VDD.current.csv"
sed 's/^      NEW met4 0 + SHAPE STRIPE ( 10000 10000 ) ring_via ;/      NEW met4 0 + SHAPE STRIPE ( 10000 10000 ) ring_via\n      NEW met4 0 + SHAPE STRIPE ( 10000 8400 ) ring_via\n      NEW met4 0 + SHAPE STRIPE ( 10000 11600 ) ring_via ;/' \
    "$case_dir/em.def" >"$work/three_cuts.def"
sed 's/^n1\tu1.X\t0.05\t0.002\t/n1\tu1.X\t0.05\t0.3\t/' "$case_dir/nets.tsv" >"$work/heavy.tsv"
printf 'em:em_case:VDD  via4 over its limit until the feed gets more cuts\n' >"$work/open_supply"
printf 'em:em_case:n1  listed though within its limits\n' >"$work/stale"
printf 'em:other:VDD  another layout\n' >"$work/other_layout"
printf 'em:other,em_case:VDD  two layouts\n' >"$work/two_layouts"

expect 0 good '^PASS: highest use 76\.4%' check "$case_dir/signoff" "$case_dir/nets.tsv"
expect 1 hot_via '^OVER supply via4 avg 1\.7062 against 1\.4895 ' check "$work/hot_via" "$case_dir/nets.tsv"
expect 0 hot_via_open '^OPEN: .* 1 items over their limits, 1 of them listed' \
    check "$work/hot_via" "$case_dir/nets.tsv" --pending "$work/open_supply"
expect 1 hot_via_other_layout '^FAIL: .* 1 not listed' \
    check "$work/hot_via" "$case_dir/nets.tsv" --pending "$work/other_layout"
expect 0 hot_via_two_layouts '^OPEN: .* 1 items over their limits, 1 of them listed' \
    check "$work/hot_via" "$case_dir/nets.tsv" --pending "$work/two_layouts"
expect 1 stale_row '^STALE open row em:em_case:n1' check "$case_dir/signoff" "$case_dir/nets.tsv" --pending "$work/stale"
expect 0 three_cuts '^supply +via4 +avg +1\.4219 .* ring_via x3 in 3 vias' \
    check_def "$work/three_cuts.def" "$work/three_cuts" "$case_dir/nets.tsv"
expect 1 three_cuts_one_via '^OVER supply via4 avg 3\.4125' check "$work/three_cuts" "$case_dir/nets.tsv"
expect 1 heavy_net '^OVER signal via rms' check "$case_dir/signoff" "$work/heavy.tsv"
expect 1 bad_line '^FAIL: the check could not run: .*unread line' check "$work/bad_line" "$case_dir/nets.tsv"
expect 1 off_wire '^FAIL: the check could not run: VDD segment on met4 at 14\.00 6\.50 lies on no supply wire' \
    check "$work/off_wire" "$case_dir/nets.tsv"
expect 1 tree_driver '^OVER clock via rms [0-9.]+ against 0\.3779 .* tree M1M2_PR x1 at \(12\.46, 15\.16\) driver$' \
    check_def "$case_dir/tree.def" "$case_dir/signoff" "$case_dir/nets.tsv"
expect 1 tree_sink $'^tree\tclock\tvia\tvia\tM1M2_PR\t1\t15\.280\t18\.170\t15\.280\t18\.170\tsink\trms\t0\.3779\t[0-9.]+\t[0-9.]+\t[0-9]{3}\.[0-9]\t[0-9]{1,2}\.[0-9]$' \
    tree_detail
expect 1 tree_loop '^OVER clock via rms [0-9.]+ against 0\.3779 .* tree M1M2_PR x1 at \(15\.28, 18\.17\) loop$' \
    check_def "$work/loop.def" "$case_dir/signoff" "$case_dir/nets.tsv"
expect 1 no_activity '^FAIL: the check could not run: .*activity' check "$work/no_such_folder" "$case_dir/nets.tsv"

finish
