#!/bin/sh
# Netlist simulation that writes switching activity as SAIF:
# sim_activity.sh LOG SAIF FROM_NS "TOP..." FILE... [+PLUSARG...]
# Activity is counted from FROM_NS (whole ns) to the end of the run. The time
# step is 1 ps, the finest precision of the bench, the models and the kit's
# cells. Cell models run without their specify blocks, so the run is zero-delay.
set -u
log=$1
saif=$2
from_ns=$3
tops=$4
shift 4
top_options=$(for top in $tops; do printf -- '--top %s ' "$top"; done)
threads=${SIM_THREADS:-2}
timeout --kill-after=30 ${SIM_SECONDS:-3600} \
  poppy sim -nospecify --threads $threads --build-threads $threads --timescale 1ns/1ps $top_options \
  --activity "$saif" --activity-from $((from_ns * 1000)) "$@" > "$log" 2>&1
status=$?
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "simulation timed out after ${SIM_SECONDS:-3600} s" >> "$log"
fi
exit $status
