#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with a pass/fail count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# A signoff verdict other than PASS, OPEN or PARTIAL fails the step
signoff_step() {
  local log="$1"
  shift
  signoff run "$@" >"$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] && tail -n 1 "$log.out" | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)"
}

for step_name in $CI_STEPS; do
  case "$step_name" in
    function-partition)
      step "$step_name" signoff_step build/ci/function-partition signoff/voq_partition.toml -D revision=base \
        --only "$CI_FUNCTION_CHECKS" --out build/signoff/ci-function-partition ;;
    function-top)
      step "$step_name" signoff_step build/ci/function-top signoff/voq_top.toml -D revision=base \
        --only "$CI_FUNCTION_CHECKS" --out build/signoff/ci-function-top ;;
    function-partition-final)
      step "$step_name" signoff_step build/ci/function-partition-final signoff/voq_partition_final.toml -D revision=final \
        --only "$CI_FUNCTION_CHECKS" --out build/signoff/ci-function-partition-final ;;
    function-top-final)
      step "$step_name" signoff_step build/ci/function-top-final signoff/voq_top_final.toml -D revision=final \
        --only "$CI_FUNCTION_CHECKS" --out build/signoff/ci-function-top-final ;;
    early-partition)
      step "$step_name" signoff_step build/ci/early-partition signoff/voq_partition.toml -D revision=base \
        --early "$PARTITION_EARLY_DEF" --out build/signoff/ci-early-partition ;;
    early-partition-final)
      step "$step_name" signoff_step build/ci/early-partition-final signoff/voq_partition_final.toml -D revision=final \
        --early build/flow/final/voq_partition/voq_partition.placed.def --out build/signoff/ci-early-partition-final ;;
    early-top)
      step "$step_name" signoff_step build/ci/early-top signoff/voq_top.toml -D revision=base \
        --early "$TOP_EARLY_DEF" --out build/signoff/ci-early-top ;;
    *)
      step "$step_name" make --no-print-directory "$step_name" ;;
  esac
done

[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
