#!/bin/bash
# Checks of every landing. Each step's log is in build/check/; the last line
# counts the steps that passed and failed.
set -u
cd "$(dirname "$0")/.."
out=build/check
mkdir -p "$out"
cores=${CHECK_CORES:-4}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -25 "$out/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# the sign-off's function checks of the top run beside the flow
signoff run signoff/kapiti_rde.toml --only lock,design,bench,coverage,mutants --out "$out/function" -j "$cores" \
  > "$out/function.log" 2>&1 &
function_job=$!

step synthesis make synth
step placement make THREADS="$cores" layout
step gate-kapiti_port tools/gate.sh kapiti_port build/kapiti_port

step gate-fails-on-bad-constraint make check-gate-unmatched
step equivalence make equiv
step floorplan make check-floorplan
step floorplan-fails-on-mirrored-sram make check-floorplan-mirrored
# early sign-off of both levels side by side
early() {
  signoff run signoff/$1.toml --early build/$1/place.def --out "$out/early-$1" -j "$cores"
}
(early kapiti_port > "$out/early-kapiti_port.run" 2>&1; echo $? > "$out/early-kapiti_port.status") &
early_port_job=$!
step early-kapiti_rde early kapiti_rde
wait $early_port_job
step early-kapiti_port sh -c "cat $out/early-kapiti_port.run; exit \$(cat $out/early-kapiti_port.status)"

start=$SECONDS
if wait $function_job; then
  echo "PASS function (lock, design, bench, coverage, mutants; finished $((SECONDS - start)) s after the flow)"
  passed=$((passed + 1))
else
  echo "FAIL function, last lines of $out/function.log:"
  tail -25 "$out/function.log" | sed 's/^/    /'
  failed=$((failed + 1))
  failures+=("function")
fi
grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^figures|^SIGNOFF" "$out/function.log" | sed 's/^/    /'

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
