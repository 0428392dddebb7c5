#!/bin/bash
# Rate tests of the RTL bench over seeds 1 to N: bench_seeds.sh [N]
# Fails on any lost cycle, and on any run that crashes, times out or prints no result.
set -u
cd "$(dirname "$0")/.."
seeds=${1:-200}
jobs=${BENCH_JOBS:-2}
tests=${BENCH_TESTS:-throughput collide}
folder=$(realpath -m "${BENCH_FOLDER:-build/bench_seeds}")
source=$(realpath "${BENCH_SOURCE:-.}")
summary=$folder/summary.txt
wrapper=$PWD/tools/sim_rtl.sh

if ! [ "$seeds" -ge 1 ] 2>/dev/null; then
  echo "FAIL bench seeds: no seed count in '$seeds'"
  exit 1
fi
rm -rf "$folder"
mkdir -p "$folder"

# sources as the bench run lists them
cd "$source" || exit 1
read -r -a files < <(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
read -r -a includes < <(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join("-I" + i for i in d["inc"] + d["bench"]["inc"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ ${#files[@]} -eq 0 ] || [ -z "$top" ]; then
  echo "FAIL bench seeds: no bench in $source/design.json"
  exit 1
fi

# one simulation thread a run, each job with its own cache
run_share() {
  local job=$1
  local seed test log
  for ((seed = job + 1; seed <= seeds; seed += jobs)); do
    for test in $tests; do
      log=$folder/$test/seed$seed.log
      SIM_THREADS=1 SIM_BUILD_THREADS=1 SIM_CACHE=$folder/cache$job \
        "$wrapper" "$log" "$top" "${includes[@]}" "${files[@]}" +test=$test +seed=$seed +period_ns=$period
      echo $? > "$log.status"
    done
  done
}

start=$(date +%s)
for test in $tests; do
  mkdir -p "$folder/$test"
done
for ((job = 0; job < jobs; job++)); do
  run_share $job &
done
wait
echo "bench seeds: $seeds seeds of $tests in $(( $(date +%s) - start )) s, $jobs jobs of one thread"

python3 - "$folder" "$seeds" $tests <<'EOF'
import os
import re
import sys

folder, seeds, tests = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
port_line = re.compile(r"^port (\d): (\d+) input and (\d+) output cycles lost of (\d+)")
plan_line = re.compile(r"^port (\d): 110 packets of (\d+) segments")
lines = []
failed = 0
losing_seeds = set()
plans = {}
# the throughput run ends with the collisions and prints both figures
figures = {"throughput": 2}

for test in tests:
    broken = []
    losing = []
    other = []
    for seed in range(1, seeds + 1):
        log = os.path.join(folder, test, "seed%d.log" % seed)
        try:
            text = open(log).read().splitlines()
            status = int(open(log + ".status").read())
        except (OSError, ValueError) as error:
            broken.append("seed %d: %s" % (seed, error))
            continue
        header = "test %s seed %d " % (test, seed)
        verdict = [line for line in text if line in ("BENCH PASS", "BENCH FAIL")]
        figure = [line for line in text if line.startswith("FIGURE ") and
                  ("segment_cycles" in line or "lost_cycles" in line)]
        lost = {}
        plan = []
        for line in text:
            match = port_line.match(line)
            if match:
                port = int(match[1])
                lost.setdefault(port, [0, 0])
                lost[port][0] += int(match[2])
                lost[port][1] += int(match[3])
            match = plan_line.match(line)
            if match:
                plan.append(int(match[2]))
        if not any(line.startswith(header) for line in text) or len(verdict) != 1 or len(figure) != figures.get(test, 1) \
                or sorted(lost) != [0, 1, 2, 3] or status not in (0, 1) or (status == 0) != (verdict[0] == "BENCH PASS"):
            broken.append("seed %d: exit %d, %s" % (seed, status, verdict[0] if len(verdict) == 1 else "no verdict"))
            continue
        if plan:
            plans[seed] = tuple(plan)
        lossy = ", ".join("port %d %d in %d out" % (port, cycles[0], cycles[1])
                          for port, cycles in sorted(lost.items()) if sum(cycles) > 0)
        if lossy:
            losing.append("seed %d: %s" % (seed, lossy))
            losing_seeds.add(seed)
        elif verdict[0] != "BENCH PASS":
            misses = [line for line in text if line.startswith("MISS ")]
            other.append("seed %d: %s" % (seed, misses[0] if misses else "BENCH FAIL"))
    failed += len(broken) + len(losing) + len(other)
    lines.append("%s: %d seeds, %d lost a cycle, %d failed otherwise, %d failed to run or parse"
                 % (test, seeds, len(losing), len(other), len(broken)))
    lines += ["  lost " + line for line in losing]
    lines += ["  failed " + line for line in other]
    lines += ["  broken " + line for line in broken]

# the seed must reach the packet lengths
if "throughput" in tests and seeds > 1:
    distinct = len(set(plans.values()))
    lines.append("throughput: %d distinct packet plans over %d seeds" % (distinct, len(plans)))
    if len(plans) < 2:
        lines.append("  FAIL fewer than two runs printed their packet plan")
        failed += 1
    elif distinct < 2:
        lines.append("  FAIL every seed planned the same packet lengths")
        failed += 1

lines.insert(0, "bench seeds: %d seeds run, %d lost a cycle in any test" % (seeds, len(losing_seeds)))
lines.append("PASS" if failed == 0 else "FAIL")
open(os.path.join(folder, "summary.txt"), "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if failed == 0 else 1)
EOF
status=$?
echo "summary in $summary"
exit $status
