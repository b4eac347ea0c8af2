#!/bin/bash
set -uo pipefail

name=$1
work=$2
shift 2
threads=${CHECKS_THREADS:-2}
bench=${XCHECK_BENCH:-tb/cqe_xcheck_tb.sv}
mkdir -p "$work"

# Registers and memories start unknown, since the simulator runs in four
# states by default. Cell models run without their specify blocks.
command=(poppy sim --timescale 1ns/1ps -nospecify --seed 1 --threads "$threads" --build-threads "$threads"
  "$@" "$bench" --top cqe_xcheck_tb)
echo "${command[*]}" > "$work/$name.cmd"

start=$SECONDS
"${command[@]}" > "$work/$name.log" 2>&1
status=$?
grep '^XCHECK' "$work/$name.log" | grep -v ' ns \(falling edge\|control output\)' | tail -n 8
echo "$name: exit $status after $((SECONDS - start)) s, log $work/$name.log"

if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$work/$name.log"; then
  echo "XCHECK FAIL ($name)"
  exit 1
fi
echo "XCHECK PASS ($name)"
