#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
verdicts=build/ci/verdicts
rm -rf "$verdicts"
mkdir -p "$verdicts"
started=$SECONDS

# A signoff verdict other than PASS, OPEN or PARTIAL fails the step
signoff_step() {
  local log="$1"
  shift
  signoff run "$@" >"$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] && tail -n 1 "$log.out" | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)"
}

# STEP COMMANDS
run_step() {
  local name="$1"
  case "$name" in
    function-partition)
      signoff_step build/ci/$name signoff/voq_partition.toml -D revision=base \
        --only "$CI_FUNCTION_CHECKS" --out build/signoff/ci-function-partition ;;
    function-top)
      signoff_step build/ci/$name signoff/voq_top.toml -D revision=base \
        --only "$CI_FUNCTION_CHECKS" --out build/signoff/ci-function-top ;;
    function-partition-final)
      signoff_step build/ci/$name signoff/voq_partition_final.toml -D revision=final \
        --only "$CI_FUNCTION_CHECKS" --out build/signoff/ci-function-partition-final ;;
    function-top-final)
      signoff_step build/ci/$name signoff/voq_top_final.toml -D revision=final \
        --only "$CI_FUNCTION_CHECKS" --out build/signoff/ci-function-top-final ;;
    function-top-metal1)
      signoff_step build/ci/$name signoff/voq_top_metal1.toml -D revision=metal1 \
        --only "$CI_FUNCTION_CHECKS" --out build/signoff/ci-function-top-metal1 ;;
    early-partition)
      signoff_step build/ci/$name signoff/voq_partition.toml -D revision=base \
        --early "$PARTITION_EARLY_DEF" --out build/signoff/ci-early-partition ;;
    early-partition-final)
      signoff_step build/ci/$name signoff/voq_partition_final.toml -D revision=final \
        --early build/flow/final/voq_partition/voq_partition.placed.def --out build/signoff/ci-early-partition-final ;;
    early-top)
      signoff_step build/ci/$name signoff/voq_top.toml -D revision=base \
        --early "$TOP_EARLY_DEF" --out build/signoff/ci-early-top ;;
    *)
      make --no-print-directory "$name" ;;
  esac
}

# ONE STEP
# Groups finish steps at the same time, so a result and its log lines are printed under a lock.
step() {
  local name="$1"
  local log="build/ci/$name.log"
  local start=$SECONDS
  local verdict=PASS
  (run_step "$name") >"$log" 2>&1 || verdict=FAIL
  local seconds=$((SECONDS - start))
  echo "$verdict $seconds" >"$verdicts/$name"
  {
    flock 9
    if [ $verdict = PASS ]; then
      echo "PASS $name ($seconds s)"
    else
      echo "FAIL $name ($seconds s), last lines of $log:"
      tail -n 25 "$log" | sed 's/^/    /'
    fi
  } 9>>build/ci/print.lock
}

steps=" $(echo $CI_STEPS) "
listed() {
  case "$steps" in
    *" $1 "*) return 0 ;;
  esac
  return 1
}

in_order() {
  local name
  for name in "$@"; do
    listed "$name" && step "$name"
  done
}

in_background() {
  local name
  for name in "$@"; do
    listed "$name" && step "$name" &
  done
}

pin() {
  taskset -cp "$1" $BASHPID >/dev/null || echo "cores $1 could not be given to a group"
}

# GROUPS
# Each group is pinned to cores of its own, and sign-off takes their number as its number of tool runs. Mutant
# runs and proofs are limited in processor time, and a shared core does less in a second of it, so a proof can
# go undecided when the groups share cores.
#
# A make step runs the recipes of every target below it again, so make steps of one layout follow one another.
# The base's early runs wait for its last make step, because each of those copies the placed DEF that
# early-partition reads.
first="final-source"
base_layout="synth-partition place-partition equivalence-partition check-floorplan check-floorplan-fails views-partition
  synth-top equivalence-top place-top check-top-floorplan check-top-floorplan-fails"
base_early="early-partition early-top"
final_layout="final-place-partition final-equivalence-partition final-check-floorplan early-partition-final compare-def-fails
  final-equivalence-top"
metal1="check-metal-only-fails"
top_final="function-top-final"
top_base="function-top metal1-source function-top-metal1"
partitions="function-partition function-partition-final"

# Listed steps that no group names run at the end
grouped=" $(echo $first $base_layout $base_early $final_layout $metal1 $top_final $top_base $partitions) "
rest=""
for name in $CI_STEPS; do
  case "$grouped" in
    *" $name "*) ;;
    *) rest="$rest $name" ;;
  esac
done

# Final source first
in_order $first

# Base layout
(
  pin "$CI_LAYOUT_CPUS"
  in_order $base_layout
  in_background $base_early
  wait
) &

# Final layout, then the metal-only check's bad inputs
(
  pin "$CI_LAYOUT_CPUS"
  in_order $final_layout
  in_order $metal1
) &

# Function checks
(
  pin "$CI_TOP_FINAL_CPUS"
  in_order $top_final
) &

# The base top's function checks, then the metal revision's, whose copy of the source is made first
(
  pin "$CI_TOP_BASE_CPUS"
  in_order $top_base
) &

(
  pin "$CI_PARTITION_CPUS"
  in_order $partitions
) &

wait
in_order $rest

# SUMMARY
# A listed step without a verdict fails
passed=0
failed=0
failures=""
for name in $CI_STEPS; do
  verdict=""
  [ -f "$verdicts/$name" ] && read -r verdict seconds <"$verdicts/$name"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    [ -z "$verdict" ] && echo "FAIL $name (no verdict)"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done
[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
