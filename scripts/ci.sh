#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The thread count is pinned in the tool include; make ci passes it down.
jobs=${THREADS:?run this through make ci}
# Bench runs that one make call starts side by side (single-threaded each).
run_jobs=3
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# check: name, command. Runs the command with its output in build/ci/NAME.log,
# writes its exit code to NAME.status and prints its result in one piece, so
# that the two lanes below can print side by side.
check() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  local status=0
  "$@" < /dev/null > "$log" 2>&1 || status=$?
  echo "$status" > "$logs/$name.status"
  local result
  if [ "$status" -eq 0 ]; then
    result=$(printf '== %s: %s\n   passed in %d s' "$name" "$*" $((SECONDS - start)))
  else
    result=$(printf '== %s: %s\n   FAILED in %d s (exit %d), the end of %s:\n%s' "$name" "$*" $((SECONDS - start)) \
      "$status" "$log" "$(tail -25 "$log" | sed 's/^/   | /')")
  fi
  cat <<< "$result"
}

# FUNCTION
# Sign-off's function checks read only committed files (the RTL, the testbench,
# the design file and the limits) and write only their own --out folders, so
# they run in a lane of their own beside the make steps below, which write
# only build/ outside build/signoff.
function_lane() {
  check engine-function signoff run signoff/psc_engine.toml --only lock,design,bench \
    --out build/signoff/ci-engine-function -j "$jobs"
  check top-function signoff run signoff/psc.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci-top-function -j "$jobs"
}
function_lane &
function_pid=$!

# PARTITION THROUGH GLOBAL PLACEMENT, EARLY SIGN-OFF, FLOORPLAN AND CASES
# These write the kit's copies, the partition's and the top's build folders,
# their stamps and build/checks, and none of the source copies that the lane
# below writes, so the two lanes run side by side. CI places the partition
# only through global placement, so its floorplan check reads that database;
# the top's needs the routed partition and runs outside CI. The grid check and
# the antenna check run on their own cases, since the layouts that they read
# are built outside CI. The early sign-off judges the partition on its placed
# DEF and the top on its netlist.
build_lane() {
  check engine-placed make engine-ci
  check engine-equivalence make engine-equivalence
  check engine-early signoff run signoff/psc_engine.toml --early build/psc_engine/4_place_global.def \
    --out build/signoff/ci-engine-early -j "$jobs"
  check top-synthesis make synth-top
  check top-early signoff run signoff/psc.toml --early build/psc/synth.v \
    --out build/signoff/ci-top-early -j "$jobs"
  check engine-floorplan make floorplan-check-engine ENGINE_PLACED=build/psc_engine/4_place_global.odb
  check spare-cases make spare-check-cases
  check antenna-cases make antenna-check-cases
}
build_lane &
build_pid=$!

# SOURCE COPIES: THE CFG INTERRUPT, VISIT ORDER AND THE WALK
# The patched testbench's runs of the CFG interrupt on the release's copy, the
# visit runs on rtl/ at 48 bins and the two short ones on the grade at 32
# bins, and each of the four planted faults.
check metal-bench make -j "$run_jobs" metal-bench-bit
check visit make visit-check-ci
check visit-fault make -j "$run_jobs" visit-check-fault

# The steps below build the frozen levels' netlists again and copy the sources
# again, so they start once both lanes above have ended.
wait "$build_pid"

# RELEASE NETLISTS
# The frozen levels are synthesized above; the release top's and the grade's
# netlists are synthesized here.
check release-netlists make release-netlist-check
check release-netlists-fault make release-netlist-check-fault

# 90 MHZ GRADE
# The grade's bench at 11.111 ns, its link assertion on a planted fault, the
# stream's link reads on their own with the rotation fault, and the load rate
# at the stated memory latency bound, of one engine and of all four at once,
# and of release 1.2 at 12.5 ns. Its layouts and sign-off run outside CI
# (make grade-signoff).
check grade-bench make -j "$run_jobs" grade-bench
check grade-bench-fault-link make grade-bench-fault-link
check grade-link-rotation make grade-link-rotation-check
check grade-link-rotation-fault make grade-link-rotation-check-fault
check grade-load-rate make grade-load-rate-check
check grade-load-rate-fault make grade-load-rate-check-fault
check grade-load-share make grade-load-share-check
check grade-load-share-fault make grade-load-share-check-fault
check metal-load-rate make metal-load-rate-check
check metal-load-rate-fault make metal-load-rate-check-fault

wait "$function_pid"

# VERDICT
# Every step must have left its exit code; a missing one counts as a failure.
steps=(engine-function top-function engine-placed engine-equivalence engine-early top-synthesis top-early
  engine-floorplan spare-cases antenna-cases metal-bench visit visit-fault release-netlists release-netlists-fault
  grade-bench grade-bench-fault-link grade-link-rotation grade-link-rotation-fault grade-load-rate
  grade-load-rate-fault grade-load-share grade-load-share-fault metal-load-rate metal-load-rate-fault)
passed=0
failed=0
echo
for name in "${steps[@]}"; do
  if [ "$(cat "$logs/$name.status" 2> /dev/null)" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name"
  fi
done
for file in "$logs"/*.status; do
  name=$(basename "$file" .status)
  if [[ " ${steps[*]} " != *" $name "* ]]; then
    failed=$((failed + 1))
    echo "failed: $name ran but is not in the verdict's list of steps"
  fi
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
