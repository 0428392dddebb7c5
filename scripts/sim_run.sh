#!/bin/sh
# One gate-level check of a netlist: sim_run.sh scan|reset|mbist FOLDER TOP NETLIST...
# The first netlist holds the top. The check passes only on the bench's own
# PASS line, so a crash, a time-out or a missing file fails it.
set -u
check=$1
folder=$2
top=$3
shift 3
# test sources: SIM_SOURCES holds the SRAM model and the benches (default: this checkout)
sources=${SIM_SOURCES:-.}
sram=${SIM_SRAM_MODEL:-$sources/models/fakeram_256x64.sv}
models="models/ICGx2_ASAP7_75t_R.sv models/AO22x2_ASAP7_75t_R.sv models/INVx2_ASAP7_75t_R.sv"
signals="clk rst_n reg_clk reg_rst_n test_mode scan_en scan_clk scan_in scan_out mbist_en mbist_done mbist_fail"

for file in "$@" $sram $models; do
  if [ ! -f "$file" ]; then
    echo "FAIL $check $top: no file $file"
    exit 1
  fi
done
rm -rf "$folder"
mkdir -p "$folder"

# cell models and the design's instance
model_options=$(for model in $models $sram; do printf -- '--model %s ' $model; done)
python3 scripts/sim_netlist.py cells $model_options --out "$folder/cells.v" "$@" || exit 1
python3 scripts/sim_netlist.py instance --top "$top" --signals "$signals" --controls "${SIM_CONTROLS:-}" \
  --out "$folder/instance.svh" "$@" || exit 1

case $check in
  scan)
    bench=scan_shift_tb
    python3 scripts/sim_netlist.py chains --top "$top" $model_options --out "$folder/chains.svh" "$@" \
      > "$folder/chains.log"
    status=$?
    grep -v "^chain [0-9]" "$folder/chains.log"
    [ $status -eq 0 ] || exit 1
    ;;
  reset)
    bench=reset_x_tb
    ;;
  mbist)
    bench=mbist_tb
    ;;
  *)
    echo "FAIL unknown check $check"
    exit 1
    ;;
esac

start=$(date +%s)
status=0
tools/sim_netlist.sh "$folder/sim.log" $bench -I "$folder" "$folder/cells.v" $sram $models "$@" $sources/tests/sim/$bench.sv || status=$?
grep -E "PASS|FAIL|ERROR|timed out" "$folder/sim.log" | head -5
echo "$check $top: simulation $(( $(date +%s) - start )) s, exit $status, log $folder/sim.log"
[ $status -eq 0 ] && grep -Eq "^(SCAN|RESET X|MBIST) PASS" "$folder/sim.log"
