#!/usr/bin/env bash
# Project checks run on every landing

set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
if [ -z "${TERM:-}" ] || [ "${TERM}" = dumb ]; then
  export TERM=xterm
fi
if [ -z "${HOME:-}" ] || [ ! -d "${HOME}" ]; then
  export HOME=/tmp/ci-home
  mkdir -p "$HOME"
fi

passed=0
failed=0
failures=""

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    echo "=== ${name}: passed"
    passed=$((passed + 1))
  else
    echo "=== ${name}: FAILED"
    failed=$((failed + 1))
    failures="${failures} ${name}"
  fi
}

step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  "$@"
  record "$name" $?
}

# A sign-off run passes here when its verdict is PASS, OPEN or PARTIAL.
signoff_run() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  cat "$log"
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

# check the tools
step tools make -s tools

# function: lock, design, bench, coverage and mutants, beside the flow
echo "=== function: started in the background"
signoff_run build/ci/function.log signoff/sae_engine.toml -j 5 --only lock,design,bench,coverage,mutants --out build/ci/function > /dev/null &
function_job=$!
echo "=== tile_function: started in the background"
signoff_run build/ci/tile_function.log signoff/sae_tile.toml -j 3 --only coverage,mutants --out build/ci/tile_function > /dev/null &
tile_function_job=$!

# tile flow through placement with its floorplan and scan check
step tile_flow make THREADS=6 tile-check

# constraints of both levels before routing
step early_tile signoff_run build/ci/early_tile.log signoff/sae_tile.toml -j 6 --early build/sae_tile/4_place.odb --out build/ci/early_tile
step engine_synth make THREADS=6 engine-synth
step early_engine signoff_run build/ci/early_engine.log signoff/sae_engine.toml -j 6 --early build/sae_engine/1_synth.v --out build/ci/early_engine

# bank read to adder operand latency on the RTL
step latency make -s latency

# collect the function check
wait "$function_job"
function_status=$?
cat build/ci/function.log
record function "$function_status"
wait "$tile_function_job"
tile_function_status=$?
cat build/ci/tile_function.log
record tile_function "$tile_function_status"

echo
if [ -n "${failures}" ]; then
  echo "failed steps:${failures}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
