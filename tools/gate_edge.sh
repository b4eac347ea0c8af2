#!/usr/bin/env bash
# usage: gate_edge.sh WORK RUN...
set -u

work=$1
shift
mkdir -p "$work"
threads=${CHECKS_THREADS:-2}

# an ECO level's runs use its patched copy of the bench and the RTL
if [ -n "${CQE_PATCH:-}" ]; then
  work=$(cd "$work" && pwd)
  cd "build/$CQE_PATCH" || exit 1
fi
failures=0

for run in "$@"; do
  log=$work/$run.log
  poppy sim -f tb/files.f tb/gate_edge_check.sv --top cqe_tb --seed 1 --threads 1 \
    --build-threads "$threads" --cache "$work/poppy_cache" +test="$run" +period_ns="${CQE_CORE_PERIOD_NS:-0.952}" > "$log" 2>&1
  status=$?
  edges=$(grep -c 'without a source clock edge' "$log")
  if [ "$status" -ne 0 ] || [ "$edges" -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
    echo "GATE EDGE FAIL $run: exit $status, $edges gated clock edges without a source clock edge, see $log"
    grep -m 2 'without a source clock edge' "$log"
    failures=$((failures + 1))
  else
    echo "gate edge $run: pass"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "GATE EDGE FAIL: $failures of $# runs"
  exit 1
fi
echo "GATE EDGE PASS: $# runs"
