#!/usr/bin/env bash
# the project's test command: function checks of both levels with coverage, the slice flow
# through placement and scan stitching, early sign-off of both levels and the floorplan check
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
# takes four threads or about four cores. A status file holds the exit code and seconds.
step_async() {
  local name=$1
  shift
  ( start=$SECONDS; "$@" > "$out/$name.log" 2>&1; echo "$? $((SECONDS - start))" > "$out/$name.status" ) &
}
step_async flow make flow-ci-slice build/llr_slice/4_place.odb
step_async slice_function signoff run signoff/llr_slice.toml --only lock,design,bench,mutants --out "$out/slice_function"
step_async cluster_function signoff run signoff/llr_cluster.toml --only lock,design,bench,mutants --out "$out/cluster_function"

# coverage runs beside the mutants, which take longest
step_async slice_coverage signoff run signoff/llr_slice.toml --only coverage --out "$out/slice_coverage"
step_async cluster_coverage signoff run signoff/llr_cluster.toml --only coverage --out "$out/cluster_coverage"

step cluster_synthesis make synth-cluster
step cluster_early signoff run signoff/llr_cluster.toml --early build/llr_cluster/synth/llr_cluster.v --out "$out/cluster_early"
wait

finished() {
  local status seconds
  read -r status seconds 2>/dev/null < "$out/$1.status"
  echo "${seconds:-?}"
  [ "$status" = "0" ]
}

for name in slice_function cluster_function slice_coverage cluster_coverage; do
  if seconds=$(finished "$name"); then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($seconds s)"
  fi
  grep -E "^(PASS|FAIL|N/A|OPEN|SIGNOFF)" "$out/$name.log" || tail -n 25 "$out/$name.log"
done

if seconds=$(finished flow); then
  passed=$((passed + 1))
  echo "PASS slice_flow ($seconds s)"

  # The chains are stitched beside the early sign-off, which reads the placed database. A
  # failed stitch leaves no stitched database, on which the floorplan check fails.
  step_async stitch make build/llr_slice/4_stitched.odb
  step slice_early signoff run signoff/llr_slice.toml --early build/llr_slice/4_place.odb --out "$out/slice_early"
  wait
  if seconds=$(finished stitch); then
    passed=$((passed + 1))
    echo "PASS slice_stitch ($seconds s)"
  else
    failed=$((failed + 1))
    failures="$failures slice_stitch"
    echo "FAIL slice_stitch ($seconds s)"
    tail -n 25 "$out/stitch.log"
  fi
  step floorplan python3 scripts/check_floorplan.py --db build/llr_slice/4_stitched.odb
else
  failed=$((failed + 1))
  failures="$failures slice_flow"
  echo "FAIL slice_flow ($seconds s)"
  tail -n 40 "$out/flow.log"
fi

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
