#!/usr/bin/env bash
# ============================================================================
# ci.sh : integration steps with a pass and fail count
# ============================================================================

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
export TMPDIR=/tmp

passed=0
failed=0
failures=()

# Each step runs in the background with its own log
declare -A pids
start() {
  local name=$1
  shift
  ( "$@" ) > "build/ci/$name.log" 2>&1 &
  pids[$name]=$!
}

finish() {
  local name=$1
  if wait "${pids[$name]}"; then
    echo "step $name: pass"
    passed=$((passed + 1))
  else
    echo "step $name: FAIL"
    tail -40 "build/ci/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Independent steps
start model_test     make --no-print-directory model-test
start fourstate      make --no-print-directory fourstate
start bench_bank     make --no-print-directory bench-bank
start bench_top      make --no-print-directory bench-top
start flow_bank      make --no-print-directory ci-flow FLOW_THREADS=6
start top_synth      make --no-print-directory top-synth
start bench_cases    make --no-print-directory bench-cases

finish model_test
finish fourstate
finish top_synth

# Steps that need the synthesized or placed design
start early_top make --no-print-directory early-top
finish flow_bank
start early_bank make --no-print-directory early-bank
start floorplan  make --no-print-directory ci-floorplan
finish early_top
finish early_bank
finish floorplan
finish bench_bank
finish bench_top
finish bench_cases

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
