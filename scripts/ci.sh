#!/usr/bin/env bash
# landing checks: every step runs, the lane's flow beside the top's, and the last line counts them
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# a failing step that signoff/pending lists by its name stays open, as a sign-off item there would
pending() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  local result=PASS
  "$@" >"build/ci/$name.log" 2>&1 || result=FAIL
  if [ "$result" = FAIL ] && pending "$name"; then
    result=OPEN
  fi
  printf '%s %s %d\n' "$result" "$name" $((SECONDS - start)) >>build/ci/results
  printf '%-4s %-22s %4d s\n' "$result" "$name" $((SECONDS - start))
  if [ "$result" = FAIL ]; then
    tail -n 12 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

start=$SECONDS

# sign-off of the sources, the model and the transform bench beside the flow
(
  step model-tests python3 -m pytest -q tests
  step transform-bench make transform-bench
  step lane-signoff signoff run signoff/cclm_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/cclm_lane.ci
) &

# the top's mutants take about as long as the lane's flow, so they get the cores that the lane's synthesis leaves
(
  step top-signoff signoff run signoff/sefton_cclm.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/sefton_cclm.ci
) &

# the top's synthesis and early check
(
  step top-synth make synth LEVEL=sefton_cclm
  step top-early signoff run signoff/sefton_cclm.toml --early build/sefton_cclm/synth.v
) &

step lane-place make ci-place
step lane-floorplan make check-floorplan LEVEL=cclm_lane
step lane-early signoff run signoff/cclm_lane.toml --early build/cclm_lane/placed.odb
wait

passed=$(grep -c '^PASS' build/ci/results)
failed=$(grep -c '^FAIL' build/ci/results)
open=$(grep -c '^OPEN' build/ci/results)
echo "ci: $((SECONDS - start)) s, $open open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
