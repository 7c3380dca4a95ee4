#!/bin/bash
# Four-state run of a testbench in poppy, on RTL or on a netlist
#
# Words: threads=N top=MODULE cells=yes|no, then sources and +plusargs.
# cells=yes reads the kit's cell models, functional and without specify
# blocks. poppy exits 1 on $error, $fatal or a failed assertion.
set -euo pipefail

threads=4
top=""
cells=no
while [ $# -gt 0 ] && [[ $1 =~ ^(threads|top|cells)= ]]; do
    declare "${1%%=*}=${1#*=}"
    shift
done
if [ -z "$top" ] || [ $# -eq 0 ]; then
    echo "usage: sim.sh [threads=N] top=MODULE [cells=yes] FILE.. [+PLUSARG..]" >&2
    exit 2
fi

options=(--threads "$threads" --top "$top")

# The flip-flop and latch primitives take 1 ns, so that no clock edge can
# race the data it captures through the clock tree's zero-delay buffers.
# The scan shift of the routed netlist gave the same result without it.
if [ "$cells" = yes ]; then
    models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
    options+=(-nospecify -DFUNCTIONAL "-DUNIT_DELAY=#1" -v "$models/primitives.v" -v "$models/sky130_fd_sc_hd.v")
fi

exec poppy sim "${options[@]}" "$@"
