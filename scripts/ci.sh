#!/usr/bin/env bash
# the project's test command: function checks of both levels with coverage, the slice flow
# through global placement, early sign-off of both levels and the floorplan check
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 25 "$out/$name.log"
  fi
}

# the kit's libraries are unpacked once, before two synthesis runs share them
step libraries make build/asap7_ss/done

# The slice flow and the function checks of both levels run side by side; each
# takes four threads or about four cores.
( make flow-ci-slice build/llr_slice/4_place.odb > "$out/flow.log" 2>&1; echo $? > "$out/flow.status" ) &
flow=$!
step_async() {
  local name=$1
  shift
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status" ) &
}
step_async slice_function signoff run signoff/llr_slice.toml --only lock,design,bench,mutants --out "$out/slice_function"
step_async cluster_function signoff run signoff/llr_cluster.toml --only lock,design,bench,mutants --out "$out/cluster_function"

# coverage runs beside the mutants, which take longest
step_async slice_coverage signoff run signoff/llr_slice.toml --only coverage --out "$out/slice_coverage"
step_async cluster_coverage signoff run signoff/llr_cluster.toml --only coverage --out "$out/cluster_coverage"

step cluster_synthesis make synth-cluster
step cluster_early signoff run signoff/llr_cluster.toml --early build/llr_cluster/synth/llr_cluster.v --out "$out/cluster_early"
wait

for name in slice_function cluster_function slice_coverage cluster_coverage; do
  if [ "$(cat "$out/$name.status" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name"
  fi
  grep -E "^(PASS|FAIL|N/A|OPEN|SIGNOFF)" "$out/$name.log" || tail -n 25 "$out/$name.log"
done

if [ "$(cat "$out/flow.status" 2>/dev/null)" = "0" ]; then
  passed=$((passed + 1))
  echo "PASS slice_flow"
  step slice_early signoff run signoff/llr_slice.toml --early build/llr_slice/4_place.odb --out "$out/slice_early"
  step floorplan python3 scripts/check_floorplan.py --db build/llr_slice/4_place.odb
else
  failed=$((failed + 1))
  failures="$failures slice_flow"
  echo "FAIL slice_flow"
  tail -n 40 "$out/flow.log"
fi

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
