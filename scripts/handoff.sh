#!/bin/bash
# Hand-off folder: copies of the final views, checks and the manifest
#
# usage: handoff.sh FINAL_DIR LIB_DIR LOG_DIR OUT_DIR [TYPICAL_NOTE]
# OUT_DIR already holds the views written for the hand-off alone (typical
# view, resolved SDC, scan DEF), and LOG_DIR their sessions' logs.
# TYPICAL_NOTE says why there is no typical view, when there is none.
set -euo pipefail
cd "$(dirname "$0")/.."

final=$1
lib=$2
logs=$3
out=$4
typical_note=${5:-}
fail() {
    echo "FAIL: $*" >&2
    exit 1
}

# Copies
copy() {
    [ -s "$1" ] || fail "no $1"
    cp "$1" "$out/$2"
}
copy "$final/coreg.gds" coreg.gds
copy "$final/coreg.lef" coreg.lef
copy "$final/coreg_slow.lib" coreg_ss_100C_1v60.lib
copy "$final/coreg_fast.lib" coreg_ff_n40C_1v95.lib
copy "$final/coreg.v" coreg.v
copy "$final/coreg_power.v" coreg_power.v
copy "$final/coreg_slow.spef" coreg_max.spef
copy "$final/coreg_fast.spef" coreg_min.spef
copy "$final/coreg.odb" coreg.odb
copy "$final/coreg.def" coreg.def
copy "$lib/cells_qualified.txt" cells_qualified.txt
copy "$lib/cells_clock_tree.txt" cells_clock_tree.txt
copy "$lib/cells_removed.txt" cells_removed.txt
copy "$lib/summary.txt" cells_summary.txt
copy scripts/make_cell_list.tcl make_cell_list.tcl

# Supply pins of the abstract
#
# The chip grid connects to the block through these pins, so each supply
# must be a pin of its use with shapes on met5.
supplies=$(awk '
    /^  PIN / { pin = $2; use = ""; layer = "" }
    pin != "" && /USE (POWER|GROUND) ;/ { use = $2 }
    pin != "" && /LAYER met5 ;/ { layer = "met5" }
    /^  END / && pin != "" { if (use != "" && layer != "") print pin ":" use; pin = "" }
' "$out/coreg.lef" | sort | tr '\n' ' ')
[[ $supplies == *:POWER* ]] || fail "coreg.lef has no power pin on met5"
[[ $supplies == *:GROUND* ]] || fail "coreg.lef has no ground pin on met5"
echo "supply pins in coreg.lef: $supplies"

# Resolved constraints must stand alone and time the block as the
# mode's own SDC does
for mode in func shift; do
    if grep -n -E '^\s*source\b|/opt/|at_mean_arrival|mean_clock_arrival' "$out/coreg_$mode.sdc"; then
        fail "coreg_$mode.sdc still depends on a sourced helper"
    fi
    figures=$(grep -E '^(worst slack|tns) ' "$logs/$mode.log" || true)
    [ "$(wc -l <<<"$figures")" -eq 3 ] || fail "no slack figures in $logs/$mode.log"
    if [ "$figures" != "$(grep -E '^(worst slack|tns) ' "$logs/${mode}_reread.log")" ]; then
        fail "coreg_$mode.sdc read alone gives other slack than constraints/coreg_$mode.sdc"
    fi
    echo "coreg_$mode.sdc stands alone:" $figures
done

# Manifest
views=(
    "coreg.gds|layout, cells and SRAMs merged|--"
    "coreg.lef|abstract with signal and supply pins|--"
    "coreg.def|routed design|--"
    "coreg.odb|routed database|--"
    "coreg.v|routed netlist, no supplies, no tap or fill cells|--"
    "coreg_power.v|routed netlist with supply pins, every cell|--"
    "coreg_ss_100C_1v60.lib|timing view, written alone|ss_100C_1v60, max RC"
    "coreg_tt_025C_1v80.lib|timing view, written alone|tt_025C_1v80, nominal RC"
    "coreg_ff_n40C_1v95.lib|timing view, written alone|ff_n40C_1v95, min RC"
    "coreg_max.spef|parasitics|max RC"
    "coreg_nom.spef|parasitics|nominal RC"
    "coreg_min.spef|parasitics|min RC"
    "coreg_func.sdc|constraints, resolved|func"
    "coreg_shift.sdc|constraints, resolved|shift"
    "coreg.scandef|scan chains, DEF SCANCHAINS|shift"
    "coreg_scan_chains.txt|scan chain lengths, clocks and lockup latches|shift"
    "cells_qualified.txt|qualified cell list|--"
    "cells_clock_tree.txt|cells kept for the clock tree only|--"
    "cells_removed.txt|cells removed from the kit, with reasons|--"
    "cells_summary.txt|cell list counts|--"
    "make_cell_list.tcl|script that writes the cell lists|--"
)
manifest=$out/manifest.txt
{
    echo "${HANDOFF_TITLE:-coreg hand-off views}"
    echo
    printf '%-24s %-50s %-26s %12s  %s\n' file view "corner or mode" bytes sha256
    listed=(manifest.txt)
    for row in "${views[@]}"; do
        IFS='|' read -r file kind corner <<<"$row"
        if [ ! -e "$out/$file" ]; then
            [[ $file == coreg_tt_025C_1v80.lib || $file == coreg_nom.spef ]] && [ -n "$typical_note" ] && continue
            fail "no $file in $out"
        fi
        listed+=("$file")
        printf '%-24s %-50s %-26s %12d  %s\n' "$file" "$kind" "$corner" \
            "$(stat -c %s "$out/$file")" "$(sha256sum "$out/$file" | cut -d' ' -f1)"
    done
    if [ -n "$typical_note" ]; then
        echo
        echo "No typical view: $typical_note"
    fi
} >"$manifest.partial"

# Nothing but the listed files
extra=$(cd "$out" && ls | grep -v -x -F "$(printf '%s\n' "${listed[@]}" manifest.txt.partial)" || true)
[ -z "$extra" ] || fail "unlisted files in $out: $extra"
mv "$manifest.partial" "$manifest"
echo "hand-off: ${#listed[@]} files in $out"
