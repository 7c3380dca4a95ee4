#!/usr/bin/env bash
# Tile-start cases on several RTL sets, each expected to pass or to fail
#
# usage: tile_start_cases.sh OUT BENCH "CASES" EXPECT:PERIOD:RTL_DIR...
#
# BENCH is the patched testbench, built with the SRAM model beside it. A
# run passes when its last line is BENCH PASS with no error, and fails when
# the bench reports BENCH FAIL for the case and stops on its own assertion.
# Anything else (a build error, a crash, a time-out, no verdict) is an
# error whatever was expected. The RTL sets are built and run side by side,
# and their lines are printed in the order given.

set -u -o pipefail

out=$1
bench=$2
cases=$3
shift 3

kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench_dir=$(dirname "$bench")
status=0
mkdir -p "$out"

run_set() {
    local run=$1 status=0
    expect=${run%%:*}
    rest=${run#*:}
    period=${rest%%:*}
    rtl=${rest#*:}
    name=$(echo "$rtl" | tr '/' '_' | sed 's/^_*//')
    obj=$out/$name

    # One build for each RTL set
    rm -rf "$obj"
    mkdir -p "$obj"
    sources=("$rtl/coreg_pkg.sv")
    for file in "$rtl"/*.sv; do
        [ "$(basename "$file")" = coreg_pkg.sv ] || sources+=("$file")
    done
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
            --x-initial unique --x-assign unique -j 4 -I"$rtl" -I"$bench_dir" \
            --top-module coreg_tb --Mdir "$obj/obj" -o bench \
            -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" \
            "${sources[@]}" "$bench" "$bench_dir"/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
            >"$obj/build.log" 2>&1; then
        echo "ERROR $rtl: the bench did not build, see $obj/build.log"
        return 1
    fi

    for case in $cases; do
        log=$obj/$case.log
        timeout 300 "$obj/obj/bench" +verilator+seed+1 +test="$case" +period_ns="$period" >"$log" 2>&1
        # A failing bench ends in its own fatal assertion, which the
        # simulator follows with a stop; any other error is no verdict
        last=$(grep -v -E '^- |^FIGURE |^\s*$' "$log" | tail -n 1)
        others=$(grep -E '%Error|%Fatal' "$log" | grep -v -E 'finish_run: BENCH FAIL$|Verilog \$stop$' | head -n 1)
        if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
            got=pass
        elif grep -q -x "BENCH FAIL: [0-9]* errors in test $case" "$log" && [ "$last" = "Aborting..." ] && [ -z "$others" ]; then
            got=fail
        else
            echo "ERROR $case on $rtl at $period ns: no verdict, last line: $last"
            status=1
            continue
        fi
        first_fail=$(grep -m 1 -E 'FAIL' "$log" | cut -c1-160)
        if [ "$got" = "$expect" ]; then
            echo "ok    $case on $rtl at $period ns: $got as expected${first_fail:+ ($first_fail)}"
        else
            echo "WRONG $case on $rtl at $period ns: $got, expected $expect${first_fail:+ ($first_fail)}"
            status=1
        fi
    done
    return $status
}

pids=()
index=0
for run in "$@"; do
    index=$((index + 1))
    run_set "$run" >"$out/set_$index.txt" 2>&1 &
    pids+=($!)
done
index=0
for pid in "${pids[@]}"; do
    index=$((index + 1))
    wait "$pid" || status=1
    cat "$out/set_$index.txt"
done

exit $status
