#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "-- $name FAILED in $((SECONDS - start)) s"
  fi
}

# reference model
step model-tests python3 -m pytest -q -p no:cacheprovider model
step model-cases make --no-print-directory model

# each level: RTL and bench with mutants and coverage, synthesis with its
# threshold mix and proof, the layout through routing with its checks, the
# early sign-off and the proof of the routed netlist, and the own checks
for level in cqe cqe_fast; do
  grade=base
  if [ "$level" = cqe_fast ]; then
    grade=fast
  fi
  step "$level function" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
    --out "build/signoff/ci-function-$level"
  step "$level synthesis" make --no-print-directory synth vtmix equiv CQE_GRADE=$grade
  step "$level layout" make --no-print-directory flow-ci CQE_GRADE=$grade
  step "$level scan-shift" make --no-print-directory scan-shift CQE_GRADE=$grade
  step "$level four-state" make --no-print-directory xcheck CQE_GRADE=$grade
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
