#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
started=$SECONDS

# CI_LEVELS narrows a run by hand. A level left out is counted as a failed
# step, so that such a run never passes.
all_levels="cqe cqe_eco1 cqe_fast cqe_fast_eco1 cqe_compact"
levels=${CI_LEVELS:-$all_levels}

selected() {
  [[ " $levels " == *" $1 "* ]]
}

# Each step writes its own log and one line of results: name, verdict,
# seconds and log.
step() {
  local name=$1
  shift
  local log=$logs/${name// /-}.log
  local start=$SECONDS
  local verdict=passed
  echo "$(date +%T) == $name: $*"
  "$@" > "$log" 2>&1 || verdict=FAILED
  local seconds=$((SECONDS - start))
  echo "$(date +%T) -- $name $verdict in $seconds s"
  if [ "$verdict" = FAILED ]; then
    tail -n 20 "$log" | sed "s|^|   $name: |"
  fi
  printf '%s\t%s\t%s\t%s\n' "$name" "$verdict" "$seconds" "$log" >> "$results"
}

# function checks of one level, which fail plainly where the level has no
# configuration yet
function_sign_off() {
  local level=$1
  local checks=$2
  if [ ! -f "signoff/$level.toml" ]; then
    echo "no sign-off configuration signoff/$level.toml: the function checks of $level can't run"
    return 1
  fi
  signoff run "signoff/$level.toml" --only "$checks" -j "$function_threads" --out "build/signoff/ci-function-$level"
}

not_run() {
  echo "$1 is not in CI_LEVELS ($levels)"
  return 1
}

# The function sign-off of one level: lock, design and bench, with the
# mutants and coverage once for each RTL and bench, on cqe and cqe_eco1, since
# cqe_fast shares both with cqe, and cqe_fast_eco1 and cqe_compact with
# cqe_eco1.
function_steps() {
  local level=$1
  if ! selected "$level"; then
    step "$level" not_run "$level"
    return
  fi
  local checks=lock,design,bench
  [[ $level == cqe_fast* || $level == cqe_compact ]] || checks=$checks,coverage,mutants
  step "$level function" function_sign_off "$level" "$checks"
}

level_settings() {
  local level=$1
  local grade=base
  local eco=
  local area=
  [[ $level == cqe_fast* ]] && grade=fast
  [[ $level == *_eco1 ]] && eco=eco1
  [[ $level == cqe_compact ]] && area=compact
  settings=(CQE_GRADE=$grade CQE_ECO=$eco CQE_AREA=$area FLOW_THREADS=$layout_threads CHECKS_THREADS=$checks_threads)
}

# The layout of one level: synthesis with its threshold mix and proof, the
# layout with its checks, the early sign-off and the proof of the routed
# netlist. Scan shift and four-state follow as the level's own checks.
layout_steps() {
  local level=$1
  local settings
  level_settings "$level"
  step "$level synthesis" make --no-print-directory synth vtmix equiv "${settings[@]}"
  step "$level layout" make --no-print-directory flow-ci "${settings[@]}"
}

own_steps() {
  local level=$1
  local settings
  level_settings "$level"
  step "$level scan-shift" make --no-print-directory scan-shift "${settings[@]}"
  step "$level four-state" make --no-print-directory xcheck "${settings[@]}"
}

# Layouts in series: an ECO level starts from the released routed database
# before it. Each level's own checks run beside the next level's synthesis
# and layout, which write only that level's folders.
layout_chain() {
  local own=
  for level in "$@"; do
    if selected "$level"; then
      layout_steps "$level"
      if [ -n "$own" ]; then
        wait "$own"
      fi
      own_steps "$level" &
      own=$!
    else
      step "$level" not_run "$level"
    fi
  done
  if [ -n "$own" ]; then
    wait "$own"
  fi
}

function_chain() {
  for level in "$@"; do
    function_steps "$level"
  done
}

# A pipeline runs on its own cores: layouts in series, and beside them the
# function sign-off of two or three levels in series, each at half the
# pipeline's threads. Tools that choose their thread count from the cores
# they may use (signoff's early run) or that fix it at eight (synthesis, the
# equivalence checker) stay within the pipeline's cores too.
pipeline() {
  local name=$1
  local cores=$2
  local layouts=$3
  shift 3
  local count
  count=$(echo "$cores" | tr ',' '\n' | wc -l)
  layout_threads=$(((count + 1) / 2))
  function_threads=$((count - layout_threads))
  [ "$function_threads" -ge 1 ] || function_threads=1
  results=$logs/results-$name.txt
  : > "$results"
  if command -v taskset > /dev/null; then
    taskset -pc "$cores" $BASHPID > /dev/null
  fi
  # shellcheck disable=SC2086
  layout_chain $layouts &
  local chain=$!
  function_chain "$@"
  wait "$chain"
}

# the cores, split between the two pipelines
mapfile -t cores < <(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)), sep="\n")')
half=$(((${#cores[@]} + 1) / 2))
first_cores=$(IFS=,; echo "${cores[*]:0:half}")
second_cores=$(IFS=,; echo "${cores[*]:half}")
second_cores=${second_cores:-$first_cores}
checks_threads=2
echo "ci: levels $levels"
echo "ci: cores $first_cores: layouts of cqe, cqe_eco1 and cqe_compact, function sign-off of cqe and cqe_fast"
echo "ci: cores $second_cores: layouts of cqe_fast and cqe_fast_eco1, function sign-off of cqe_eco1, cqe_fast_eco1 and cqe_compact"

# reference models, before the pipelines, since the patched copy in build/
# that the model check makes is read by the levels of both pipelines
results=$logs/results-model.txt
: > "$results"
step "model tests" sh -c 'python3 scripts/check_python.py && python3 -m pytest -q -p no:cacheprovider model'
step "model cases" make --no-print-directory model
if selected cqe_eco1 || selected cqe_fast_eco1 || selected cqe_compact; then
  step "eco1 model cases" make --no-print-directory eco-model
fi

trap 'trap - INT TERM; kill 0' INT TERM
pipeline first "$first_cores" "cqe cqe_eco1 cqe_compact" cqe cqe_fast &
first=$!
pipeline second "$second_cores" "cqe_fast cqe_fast_eco1" cqe_eco1 cqe_fast_eco1 cqe_compact &
second=$!
stopped=()
wait $first || stopped+=("first")
wait $second || stopped+=("second")

# summary
echo
printf '%-26s  %-6s  %8s  %s\n' step result time log
passed=0
failed=0
missed=()
while IFS=$'\t' read -r name verdict seconds log; do
  printf '%-26s  %-6s  %6s s  %s\n' "$name" "$verdict" "$seconds" "$log"
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    missed+=("$name")
  fi
done < <(cat "$logs"/results-model.txt "$logs"/results-first.txt "$logs"/results-second.txt 2> /dev/null)
for name in "${stopped[@]}"; do
  echo "the $name pipeline stopped before its end"
  failed=$((failed + 1))
  missed+=("pipeline $name")
done
echo "wall time $((SECONDS - started)) s"
if [ "$failed" -gt 0 ]; then
  echo "failed steps: $(IFS=,; echo "${missed[*]}" | sed 's/,/, /g')"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
