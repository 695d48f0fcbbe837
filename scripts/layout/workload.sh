#!/bin/sh
# Workload trace of a netlist

# Read the arguments: DIRECTORY BENCH FILES...
set -e
directory=$1
bench=$2
shift 2
threads=${LAYOUT_THREADS:-3}
plusargs=${WORKLOAD_PLUSARGS:-+test=workload +period_ns=1.25}
from_figure=${WORKLOAD_FROM:-gather_start_ns}
to_figure=${WORKLOAD_TO:-gather_end_ns}
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* \
  "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib* \
  "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*)
mkdir -p "$directory"

# Write the cell models
echo "workload: cell models"
tclsh scripts/layout/cell_models.tcl "$directory/cells.v" $libraries

# Build the bench
# Netlist nets such as _012345_ begin with an underscore, which Verilator
# leaves out of traces unless told.
echo "workload: building $bench on $*"
verilator --binary --timing --timescale 1ns/1ps --trace --trace-underscore -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  +define+WORKLOAD_BENCH="$bench" --top-module workload_trace -Mdir "$directory/obj" -o workload \
  "$directory/cells.v" "$@" scripts/layout/workload_trace.sv > "$directory/build.log" 2>&1

# Learn the window
echo "workload: first run, $plusargs"
"$directory/obj/workload" $plusargs > "$directory/window.log" 2>&1 || true
grep -E "^(BENCH|FIGURE)" "$directory/window.log" | sed 's/^/workload: /'
# The figures may carry decimals (the top bench prints quarter nanoseconds),
# and the trace takes whole nanoseconds, so the window is rounded inward.
from=$(sed -n "s/^FIGURE $from_figure \([0-9][0-9.]*\)$/\1/p" "$directory/window.log" | awk '{ n = int($1); if (n < $1) n++; print n }')
to=$(sed -n "s/^FIGURE $to_figure \([0-9][0-9.]*\)$/\1/p" "$directory/window.log" | awk '{ print int($1) }')
if [ -z "$from" ] || [ -z "$to" ] || ! grep -q "^BENCH PASS" "$directory/window.log"; then
  echo "workload: the netlist did not pass the workload with its window, see $directory/window.log"
  exit 1
fi

# Dump the window, naming the trace only once it is whole
echo "workload: tracing $from to $to ns"
"$directory/obj/workload" $plusargs +trace="$directory/workload.part" +trace_from_ns="$from" +trace_to_ns="$to" \
  > "$directory/trace.log" 2>&1
grep "^workload trace" "$directory/trace.log" | sed 's/^workload trace/workload/'
mv "$directory/workload.part" "$directory/workload.vcd"
