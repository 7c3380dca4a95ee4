#!/bin/bash
# Release 1.1 cfg_reset run on a copy whose register file keeps a read
# response through a cfg reset
set -u
cd "$(dirname "$0")/.."

build=${1:-build}
work=$build/tests/cfg_reset_read
src=$work/eco/src
bad_rtl=tests/cases/cfg_reset_read/read_response_kept.patch
rm -rf "$work"
source tests/expect.sh

# Release 1.1 copy with the bad register file
if ! make --no-print-directory BUILD="$work" eco-src >"$work/copy.log" 2>&1; then
    echo "FAIL: the release 1.1 copy could not be made"
    tail -n 20 "$work/copy.log" | sed 's/^/     /'
    exit 1
fi
if ! patch -p1 -N --fuzz=0 --no-backup-if-mismatch -d "$src" <"$bad_rtl" >"$work/patch.log" 2>&1; then
    echo "FAIL: $bad_rtl does not apply to the release 1.1 copy"
    sed 's/^/     /' "$work/patch.log"
    exit 1
fi

# The cfg_reset run alone, built and judged as the sign-off does
python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
if "+test=cfg_reset" not in design["bench"]["plusargs"]:
    sys.exit("FAIL: the release 1.1 bench has no run +test=cfg_reset")
design["bench"]["plusargs"] = ["+test=cfg_reset"]
json.dump(design, open(sys.argv[2], "w"), indent=2)' "$src/design.json" "$work/design.json" || exit 1

rtl=("$src/rtl/coreg_pkg.sv" $(LC_ALL=C ls "$src"/rtl/*.sv | grep -v '/coreg_pkg\.sv$'))
bench_files=("$src"/tb/*.sv)

cfg_reset_run() {
    local status=0
    make --no-print-directory BUILD="$work" bench BENCH_DIR="$work/bench" RTL="${rtl[*]}" \
        BENCH_FILES="${bench_files[*]}" BENCH_DESIGN="$work/design.json" || status=1
    if [ -s "$work/bench/run.test=cfg_reset.log" ]; then
        grep -E '^(\[[0-9]+\] ERROR|BENCH )' "$work/bench/run.test=cfg_reset.log"
    else
        tail -n 20 "$work/bench/build.log"
    fi
    return $status
}

expect 1 read_response_kept \
    '^\[[0-9]+\] ERROR cycle [0-9]+: TILE_LINES read response held into a cfg reset: RVALID still high at the end of the reset$' \
    cfg_reset_run

finish
