#!/bin/bash
# Latency check on the RTL, as it is and with two more output stages
set -u
cd "$(dirname "$0")/.."

work=build/tests/latency
rtl=(rtl/coreg_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/coreg_pkg.sv$'))
bench=(top=latency_tb cells=yes "${rtl[@]}" tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tests/latency_tb.sv)
source tests/expect.sh

expect 0 rtl '^PASS: [0-9]+ cycles ' bash scripts/run_bench.sh "$work/rtl/sim.log" "${bench[@]}"
expect 1 two_more_stages '^FAIL: [0-9]+ cycles .*above 12$' bash scripts/run_bench.sh "$work/later/sim.log" "${bench[@]}" \
    +extra_stages=2

finish
