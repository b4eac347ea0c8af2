#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

runs="workload short_rows model order window core_reset link_reset both_resets malformed limits next_pass held_results"
period=${CQE_CORE_PERIOD_NS:-0.952}
build=build/bench/${CQE_GRADE:-base}
all_runs="all twelve"

# An ECO level's bench runs in its patched copy, which make writes into
# build/ECO, with the runs that the ECO adds.
eco=${CQE_PATCH:-}
if [ -n "$eco" ]; then
  if [ ! -f "build/$eco/copy.done" ]; then
    echo "build/$eco is missing: run make eco-copy"
    exit 1
  fi
  runs="$runs first_status discard_zero status_behind_result status_after_point retry_after_reset"
  runs="$runs malformed_point status_codes merged_resets point_wrap"
  build=$root/build/bench/${CQE_GRADE:-base}_$eco
  all_runs="all $(echo $runs | wc -w)"
  cd "build/$eco"
fi
logs=$build/logs
verilator_dir=$build/verilator
mkdir -p "$logs" "$verilator_dir"
failures=0

# a run passes on exit 0 with BENCH PASS as its last line of its own, no miss
# and no error; the simulator's closing report lines start with "- "
verdict() {
  local log=$1
  local status=$2
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q -e 'BENCH FAIL' -e '^MISS' -e '%Error' -e '^ERROR' "$log"; then
    echo pass
  else
    echo FAIL
  fi
}

report() {
  local simulator=$1
  local run=$2
  local log=$3
  local status=$4
  local seconds=$5
  local result
  local figure
  result=$(verdict "$log" "$status")
  figure=$(grep -m 1 '^FIGURE' "$log" | cut -d' ' -f2-)
  printf '%-10s %-24s %-4s %6.1f s  %s\n' "$simulator" "$run" "$result" "$seconds" "$figure"
  if [ "$result" != pass ]; then
    failures=$((failures + 1))
    grep -m 3 -e '^MISS' -e '%Error' -e '^ERROR' "$log" | sed 's/^/           /'
  fi
}

elapsed() {
  echo "$(date +%s.%N) - $1" | bc
}

# poppy, four states, one thread
for run in $runs; do
  log=$logs/poppy_$run.log
  start=$(date +%s.%N)
  poppy sim -f tb/files.f --top cqe_tb --seed 1 --threads 1 --build-threads 2 --cache "$build/poppy_cache" \
    +test=$run +period_ns=$period > "$log" 2>&1
  status=$?
  report poppy "$run" "$log" "$status" "$(elapsed "$start")"
done

# both resets again from random start states of the design
for seed in 3 4 5; do
  log=$logs/poppy_both_resets_random$seed.log
  start=$(date +%s.%N)
  poppy sim -f tb/files.f --top cqe_tb --seed $seed --threads 1 --build-threads 2 --cache "$build/poppy_cache" \
    --two-state=random:$seed --two-state-module cqe +test=both_resets +period_ns=$period > "$log" 2>&1
  status=$?
  report poppy "both_resets (random $seed)" "$log" "$status" "$(elapsed "$start")"
done

# verilator as sign-off builds it, rebuilt when the sources change
binary=$verilator_dir/Vcqe_tb
sources=$(grep -v '^-' tb/files.f)
digest=$(cat tb/files.f $sources | md5sum | cut -d' ' -f1)
if [ ! -x "$binary" ] || [ "$(cat "$verilator_dir/sources.md5" 2>/dev/null)" != "$digest" ]; then
  start=$(date +%s.%N)
  rm -f "$binary" "$verilator_dir/sources.md5"
  verilator --binary --timing -Wno-fatal -f tb/files.f --top-module cqe_tb -Mdir "$verilator_dir" \
    -j 2 --build-jobs 2 > "$logs/verilator_build.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || [ ! -x "$binary" ]; then
    printf '%-10s %-24s FAIL %6.1f s\n' verilator build "$(elapsed "$start")"
    tail -n 5 "$logs/verilator_build.log" | sed 's/^/           /'
    exit 1
  fi
  if [ "$(cat tb/files.f $sources | md5sum | cut -d' ' -f1)" = "$digest" ]; then
    echo "$digest" > "$verilator_dir/sources.md5"
  fi
  printf '%-10s %-24s pass %6.1f s\n' verilator build "$(elapsed "$start")"
fi

total_start=$(date +%s.%N)
for run in $runs; do
  log=$logs/verilator_$run.log
  start=$(date +%s.%N)
  "$binary" +test=$run +period_ns=$period > "$log" 2>&1
  status=$?
  report verilator "$run" "$log" "$status" "$(elapsed "$start")"
done
printf '%-10s %-24s      %6.1f s\n' verilator "$all_runs" "$(elapsed "$total_start")"

for fill in 1 2; do
  log=$logs/verilator_both_resets_fill$fill.log
  start=$(date +%s.%N)
  "$binary" +test=both_resets +period_ns=$period +verilator+rand+reset+$fill +verilator+seed+7 > "$log" 2>&1
  status=$?
  if [ "$fill" -eq 1 ]; then
    name="both_resets (all ones)"
  else
    name="both_resets (random)"
  fi
  report verilator "$name" "$log" "$status" "$(elapsed "$start")"
done

if [ "$failures" -ne 0 ]; then
  echo "$failures runs failed"
  exit 1
fi
echo "all runs passed"
