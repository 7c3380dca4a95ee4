#!/bin/bash
# Clock arrival check against small reports with the figures changed
set -u
cd "$(dirname "$0")/.."

work=build/tests/clock_arrival
source tests/expect.sh

# $1 file, $2 core_clk at ss, $3 cfg_clk at ss; tt and ff beside them
report() {
    printf '{"verdict": "PASS", "figures": {"setup_slack_ns": 0.2, "clock_arrival_core_clk_func_ss_100C_1v60_ns": %s, "clock_arrival_cfg_clk_func_ss_100C_1v60_ns": %s, "clock_arrival_core_clk_func_tt_025C_1v80_ns": 2.1, "clock_arrival_cfg_clk_func_tt_025C_1v80_ns": 2.1}}\n' "$2" "$3" >"$work/$1"
}
report met.json 3.900 3.880
report late.json 4.274 4.251
report apart.json 3.900 3.840
printf '{"verdict": "PASS", "figures": {"clock_arrival_core_clk_func_ss_100C_1v60_ns": 3.9}}\n' >"$work/no_cfg.json"
printf '{"verdict": "PASS"}\n' >"$work/no_figures.json"
printf '{"verdict": ' >"$work/cut.json"

check() {
    python3 scripts/check_clock_arrival.py --report "$work/$1" --aim-ns 4.080 --gap-ns 0.050
}
expect 0 met 'core_clk 3\.900 ns .*: pass$' check met.json
expect 1 late 'core_clk 4\.274 ns is later than 4\.080 ns' check late.json
expect 1 apart 'cfg_clk lies 60 ps from core_clk' check apart.json
expect 1 no_cfg 'no mean arrival of both clocks' check no_cfg.json
expect 1 no_figures 'FAIL, .* has no figures' check no_figures.json
expect 1 cut 'FAIL' check cut.json
expect 1 no_report 'FAIL, .*No such file' check none.json

finish
