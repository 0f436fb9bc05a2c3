#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The thread count is pinned in the tool include; make ci passes it down.
jobs=${THREADS:?run this through make ci}
logs=build/ci
mkdir -p "$logs"

passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" < /dev/null > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s, the end of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# FUNCTION
check engine-function signoff run signoff/psc_engine.toml --only lock,design,bench \
  --out build/signoff/ci-engine-function -j "$jobs"
check top-function signoff run signoff/psc.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci-top-function -j "$jobs"

# PARTITION THROUGH GLOBAL PLACEMENT
check engine-placed make engine-ci
check engine-equivalence make engine-equivalence

# EARLY SIGN-OFF
# The partition is judged on its placed DEF, the top on its netlist.
check engine-early signoff run signoff/psc_engine.toml --early build/psc_engine/4_place_global.def \
  --out build/signoff/ci-engine-early -j "$jobs"
check top-synthesis make synth-top
check top-early signoff run signoff/psc.toml --early build/psc/synth.v \
  --out build/signoff/ci-top-early -j "$jobs"

# FLOORPLAN AND SCAN TARGETS
# CI places the partition only through global placement, so its floorplan
# check reads that database. The top's needs the routed partition and runs
# outside CI.
check engine-floorplan make floorplan-check-engine ENGINE_PLACED=build/psc_engine/4_place_global.odb

# SPARE CELLS AND THE CFG INTERRUPT
# The grid check and the antenna check on their own cases, since the layouts
# they read are built outside CI, and the patched testbench's runs of the CFG interrupt.
check spare-cases make spare-check-cases
check antenna-cases make antenna-check-cases
check metal-bench make metal-bench-bit

# VISIT ORDER AND THE WALK
# The visit runs on rtl/ at 48 bins and the two short ones on the grade at 32
# bins, and each of the four planted faults (about six minutes together).
check visit make visit-check-ci
check visit-fault make visit-check-fault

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
check grade-bench make grade-bench
check grade-bench-fault-link make grade-bench-fault-link
check grade-link-rotation make grade-link-rotation-check
check grade-link-rotation-fault make grade-link-rotation-check-fault
check grade-load-rate make grade-load-rate-check
check grade-load-rate-fault make grade-load-rate-check-fault
check grade-load-share make grade-load-share-check
check grade-load-share-fault make grade-load-share-check-fault
check metal-load-rate make metal-load-rate-check
check metal-load-rate-fault make metal-load-rate-check-fault

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
