#!/bin/sh
# Switching activity of the bench's workload window on the final netlists:
# sim_activity.sh SAIF NETLIST...
# The first netlist holds the top. The bench runs twice: once whole, where it
# must pass and print its window, and once stopped at the window's end with
# activity counted from its start.
set -u
saif=$1
shift
folder=$(dirname "$saif")
plusargs=${SIM_ACTIVITY_PLUSARGS:-+test=workload +period_ns=1.0}
sources=${SIM_SOURCES:-.}
sram=$sources/models/fakeram_256x64.sv
models="models/ICGx2_ASAP7_75t_R.sv models/AO22x2_ASAP7_75t_R.sv models/INVx2_ASAP7_75t_R.sv"
bench="tb/kapiti_model.sv $sources/tb/kapiti_tb.sv"
window=$sources/tests/sim/activity_window.sv

fail() {
  echo "FAIL activity: $1"
  rm -f "$saif"
  exit 1
}

for file in "$@" $sram $models $bench $window; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$folder"
rm -f "$saif" "$saif.part" "$folder/bench.log" "$folder/window.log"
for netlist in "$@"; do
  echo "netlist $netlist, $(date -u -r "$netlist" '+%Y-%m-%d %H:%M UTC')"
done

# cell models that the activity file covers
model_options=$(for model in $models $sram; do printf -- '--model %s ' $model; done)
python3 scripts/sim_netlist.py cells $model_options --out "$folder/cells.v" "$@" || fail "cell models"
python3 scripts/sim_activity_cells.py "$folder/cells.v" "$folder/cells_unmarked.v" || fail "cell models"
files="-I . $folder/cells_unmarked.v $sram $models $*"

# whole run, for the verdict and the window
start=$(date +%s)
status=0
tools/sim_netlist.sh "$folder/bench.log" kapiti_tb $files $bench $plusargs || status=$?
echo "bench $plusargs: simulation $(( $(date +%s) - start )) s, exit $status, log $folder/bench.log"
[ $status -eq 0 ] || fail "the bench exits $status"
grep -q "^BENCH PASS" "$folder/bench.log" || fail "no BENCH PASS in $folder/bench.log"
from=$(sed -n 's/^FIGURE workload_from_ns \([0-9][0-9]*\)$/\1/p' "$folder/bench.log")
to=$(sed -n 's/^FIGURE workload_to_ns \([0-9][0-9]*\)$/\1/p' "$folder/bench.log")
[ "$(echo "$from" | wc -w)" -eq 1 ] && [ "$(echo "$to" | wc -w)" -eq 1 ] || fail "no single window in $folder/bench.log"
[ "$to" -gt "$from" ] || fail "window from $from ns to $to ns"
echo "window $from ns to $to ns"

# window run
# The same bench and seed reach the window's start at the same time. A miss
# before the stop would mean the two runs differ.
start=$(date +%s)
status=0
tools/sim_activity.sh "$folder/window.log" "$saif.part" "$from" "kapiti_tb activity_window" \
  $files $bench $window $plusargs +activity_to_ns=$to || status=$?
echo "window run: simulation $(( $(date +%s) - start )) s, exit $status, log $folder/window.log"
[ $status -eq 0 ] || fail "the window run exits $status"
grep -q "^FIGURE workload_from_ns $from$" "$folder/window.log" || fail "the window run does not start its window at $from ns"
grep -q "^ACTIVITY WINDOW END $to ns$" "$folder/window.log" || fail "the window run does not end at $to ns"
! grep -q "^MISS" "$folder/window.log" || fail "misses in the window run"
[ -f "$saif.part" ] || fail "no activity written"
grep -q "^(TIMESCALE 1 ps)$" "$saif.part" || fail "activity not in ps"
duration=$(sed -n 's/^(DURATION \([0-9][0-9]*\))$/\1/p' "$saif.part" | head -1)
[ "$duration" = "$(( (to - from) * 1000 ))" ] || fail "activity lasts ${duration:-no} ps, the window $(( (to - from) * 1000 ))"
python3 scripts/saif_names.py "$saif.part" "$saif" || fail "names"
rm -f "$saif.part"
echo "activity $saif: $(( duration / 1000 )) ns"
