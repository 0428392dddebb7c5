#!/bin/sh
# Four-state RTL simulation of a testbench: sim_rtl.sh LOG TOP FILE... [+PLUSARG...]
# A time-out, a crash or any error exits non-zero.
set -u
log=$1
top=$2
shift 2
threads=${SIM_THREADS:-1}
build_threads=${SIM_BUILD_THREADS:-1}
seconds=${SIM_SECONDS:-600}
if [ -n "${SIM_CACHE:-}" ]; then
  set -- --cache "$SIM_CACHE" "$@"
fi
timeout --kill-after=30 $seconds \
  poppy sim --threads $threads --build-threads $build_threads --top "$top" "$@" > "$log" 2>&1
status=$?
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "simulation timed out after $seconds s" >> "$log"
fi
exit $status
