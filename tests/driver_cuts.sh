#!/bin/bash
# Cuts at the clock drivers, checked on small DEFs written here against the kit's own LEF views
set -u
cd "$(dirname "$0")/.."

kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
source tests/expect.sh

check() {
    python3 scripts/check_driver_cuts.py \
        --tech-lef "$kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef" \
        --cell-lef "$kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef" \
        --cell-lef "$kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
        --def "$1" --plan "$2" --report "$work/report.txt"
}

# Three clkbuf_8 drivers, each with a dfxtp_1 sink. The X pin's li1 bar
# lies at y 1.495 to 1.735 and x 1.420 to 4.730 in the cell (5.060 by
# 2.720), which puts it at the following places in DEF units:
#
#   driver               orientation  bar x          bar y         vias at
#   clkbuf_1_0__f        N            6940..10250    12375..12615  (8050 12495)
#   tree\[1\]...1_1__f   FS           21660..24970   6425..6665    (22400 6545)
#   clkbuf_0             S            5850..9160     3705..3945    (6345 3825)
#
# The root driver's mcons start 50 nm inside the mirrored west end of its
# bar, so they leave the bar if either mirror of S were missed. The FS
# driver's M1M2 array stands 1.8 um east of its mcons and reaches them
# only through a met1 wire. Each sink has single-cut vias, joined to its
# driver on met2, which must not count against the driver.
layout() {
    local root_mcon=$1 leaf_mcon=$2 leaf_via=$3 root_orient=$4
    cat <<EOF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN coreg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
VIAS 2 ;
    - L1M1_PR_1x3 + VIARULE L1M1_PR + CUTSIZE 170 170  + LAYERS li1 mcon met1  + CUTSPACING 190 190  + ENCLOSURE 0 0 60 30  + ROWCOL 1 3  ;
    - M1M2_PR_1x3 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 55 55 85  + ROWCOL 1 3  ;
END VIAS
COMPONENTS 6 ;
    - clkbuf_0_core_clk sky130_fd_sc_hd__clkbuf_8 + PLACED ( 5520 2720 ) $root_orient ;
    - clkbuf_1_0__f_core_clk sky130_fd_sc_hd__clkbuf_8 + PLACED ( 5520 10880 ) N ;
    - tree\[1\].clkbuf_1_1__f_core_clk sky130_fd_sc_hd__clkbuf_8 + PLACED ( 20240 5440 ) FS ;
    - ff_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 11040 2720 ) N ;
    - ff_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 14720 10880 ) N ;
    - ff_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 27600 5440 ) FS ;
END COMPONENTS
NETS 3 ;
    - clknet_0_core_clk ( clkbuf_0_core_clk X ) ( ff_0 CLK ) + USE CLOCK
      + ROUTED li1 ( 6345 3825 ) $root_mcon
      NEW met1 ( 6345 3825 ) M1M2_PR_1x3
      NEW met2 ( 6345 3825 ) ( * 4760 ) ( 11305 * ) ( * 4020 ) M1M2_PR
      NEW li1 ( 11305 4020 ) L1M1_PR ;
    - clknet_1_0__leaf_core_clk ( clkbuf_1_0__f_core_clk X ) ( ff_1 CLK ) + USE CLOCK
      + ROUTED li1 ( 8050 12495 ) $leaf_mcon
      NEW met1 ( 8050 12495 ) M1M2_PR_1x3
      NEW met2 ( 8050 12495 ) ( * 14000 ) ( 14985 * ) ( * 12180 ) M1M2_PR
      NEW li1 ( 14985 12180 ) L1M1_PR_MR ;
    - clknet_1_1__leaf_core_clk ( tree\[1\].clkbuf_1_1__f_core_clk X ) ( ff_2 CLK ) + USE CLOCK
      + ROUTED li1 ( 22400 6545 ) L1M1_PR_1x3
      NEW met1 ( 22400 6545 ) ( 24200 * ) $leaf_via
      NEW met1 ( 24200 6545 ) RECT ( -480 -130 480 130 )
      NEW met2 ( 24200 6545 ) ( * 8840 ) ( 27865 * ) ( * 6860 ) M1M2_PR_M
      NEW li1 ( 27865 6860 ) L1M1_PR ;
END NETS
END DESIGN
EOF
}

layout L1M1_PR_1x3 L1M1_PR_1x3 M1M2_PR_1x3 S >"$work/good.def"
layout L1M1_PR_1x3 L1M1_PR M1M2_PR_1x3 S >"$work/single_mcon.def"
layout L1M1_PR_1x3 L1M1_PR_1x3 M1M2_PR S >"$work/single_via.def"
layout L1M1_PR_1x3 L1M1_PR_1x3 M1M2_PR_1x3 N >"$work/unflipped.def"
layout L1M1_PR_1x3 L1M1_PR_1x3 M1M2_PR_2x3 S >"$work/unknown_via.def"

cat >"$work/plan.tsv" <<'EOF'
# Clock drivers of the test layout and the cuts planned at each
net	driver	cell	cuts
clknet_0_core_clk	clkbuf_0_core_clk.X	sky130_fd_sc_hd__clkbuf_8	2
clknet_1_0__leaf_core_clk	clkbuf_1_0__f_core_clk.X	sky130_fd_sc_hd__clkbuf_8	3
clknet_1_1__leaf_core_clk	tree\[1\].clkbuf_1_1__f_core_clk.X	sky130_fd_sc_hd__clkbuf_8	3
EOF
cp "$work/plan.tsv" "$work/missing_net.tsv"
printf 'clknet_2_3__leaf_core_clk\tclkbuf_2_3__f_core_clk.X\tsky130_fd_sc_hd__clkbuf_8\t3\n' >>"$work/missing_net.tsv"
cp "$work/plan.tsv" "$work/bad_line.tsv"
printf 'clknet_0_core_clk clkbuf_0_core_clk.X 2\n' >>"$work/bad_line.tsv"

expect 0 good '^driver cuts: 3 drivers, 0 below plan$' check "$work/good.def" "$work/plan.tsv"
expect 0 good_spread '^drivers by fewest cuts .*: 3 cuts 3$' check "$work/good.def" "$work/plan.tsv"
expect 1 single_mcon '^below plan: clknet_1_0__leaf_core_clk clkbuf_1_0__f_core_clk\.X planned 3, mcon cuts 1 at \(8\.050 12\.495\); via cuts 3 ' \
    check "$work/single_mcon.def" "$work/plan.tsv"
expect 1 single_mcon_count '^driver cuts: 3 drivers, 1 below plan$' check "$work/single_mcon.def" "$work/plan.tsv"
expect 1 single_via '^below plan: clknet_1_1__leaf_core_clk tree\\\[1\\\]\.clkbuf_1_1__f_core_clk\.X planned 3, mcon cuts 3 .*; via cuts 1 at \(24\.200 6\.545\)$' \
    check "$work/single_via.def" "$work/plan.tsv"
expect 1 unflipped '^below plan: clknet_0_core_clk clkbuf_0_core_clk\.X planned 2, mcon cuts none; via cuts none$' \
    check "$work/unflipped.def" "$work/plan.tsv"
expect 2 missing_net '^driver cuts: ERROR: net clknet_2_3__leaf_core_clk is not in the DEF$' \
    check "$work/good.def" "$work/missing_net.tsv"
expect 2 bad_line '^driver cuts: ERROR: .* line 6: unread line' check "$work/good.def" "$work/bad_line.tsv"
expect 2 unknown_via '^driver cuts: ERROR: via M1M2_PR_2x3 has no definition$' \
    check "$work/unknown_via.def" "$work/plan.tsv"

# The good case's report, for the log
cat "$work/good.log"

if finish; then
    echo "driver cuts test: PASS"
else
    echo "driver cuts test: FAIL"
    exit 1
fi
