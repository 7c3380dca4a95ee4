#!/bin/bash
# Cell-list scripts against good and bad inputs
set -u
cd "$(dirname "$0")/.."

lists=${1:-build/lib}
work=build/tests/cell_list
cases=tests/cases/cell_list
kit_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
mkdir -p "$work"

passed=0
failed=0
expect() {
    local want=$1 name=$2
    shift 2
    "$@" >"$work/$name.log" 2>&1
    local got=$?
    if [ "$got" -eq "$want" ]; then
        passed=$((passed + 1))
        echo "ok   $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (exit $got, expected $want)"
        sed 's/^/     /' "$work/$name.log"
    fi
}

# A qualified copy with the kit's nand4_1 put back in
awk '/cell \("sky130_fd_sc_hd__nand4_1"\)/ { copy = 1 } copy { print } copy && /^    }$/ { exit }' \
    "$kit_lib" >"$work/nand4_1.cell"
sed '$d' "$lists/sky130_fd_sc_hd__ss_100C_1v60.lib" >"$work/extra_nand4.lib"
cat "$work/nand4_1.cell" >>"$work/extra_nand4.lib"
echo "}" >>"$work/extra_nand4.lib"

expect 0 qualified_liberty tclsh scripts/make_cell_list.tcl -check "$lists"/sky130_fd_sc_hd__*.lib
expect 1 extra_nand4_liberty tclsh scripts/make_cell_list.tcl -check "$work/extra_nand4.lib"
expect 0 good_netlist tclsh scripts/check_cell_list.tcl -lists "$lists" "$cases/good.v"
expect 1 nand4_netlist tclsh scripts/check_cell_list.tcl -lists "$lists" "$cases/nand4.v"
expect 1 tree_cell_on_data tclsh scripts/check_cell_list.tcl -lists "$lists" "$cases/tree_on_data.v"
printf 'module coreg (core_clk);\n  input core_clk;\nendmodule\n' >"$work/empty.v"
expect 1 empty_netlist tclsh scripts/check_cell_list.tcl -lists "$lists" "$work/empty.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
