#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

cd "$(dirname "$0")/.."
jobs="${CI_JOBS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0

# Run one step, keep its log, and count it
step() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "   FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/   | /'
    fi
}

# Accept a sign-off verdict only if every failure stands on the pending list
signoff_step() {
    local log="$1"
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    tail -n 40 "$log"
    grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log" && [ "$status" -eq 0 ]
}

# Reference model and the four-state reset check
step model-selftest python3 tests/test_model.py
step reset-check python3 scripts/reset_check.py

# Testbench, coverage and mutants on the RTL. The top's mutants are left to
# make signoff: their verdict on the same RTL changes from run to run, since
# the check's set-aside analysis for one mutant ends near its CPU limit
# (runs/top_mutants_01.rst and the row in signoff/pending).
step channel-function signoff_step "$out/channel-function.signoff" signoff/corr_channel.toml \
    --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/signoff/channel-function"
step top-function signoff_step "$out/top-function.signoff" signoff/corr_top.toml \
    --only lock,design,bench,coverage -j "$jobs" --out "$out/signoff/top-function"

# Channel through placement with its checks, the floorplan check on its bad
# case, the antenna check's cases and the memory diodes on the placed channel
step channel-place make ci-place NUM_CORES="$jobs"
step floorplan-check-fails make test-check-floorplan
step antenna-check-cases make test-antenna-check
step memory-diodes make test-memory-diodes

# Constraints and taps on the placed channel and the synthesized top
step channel-early signoff_step "$out/channel-early.signoff" signoff/corr_channel.toml \
    --early build/flow/corr_channel/results/ihp-sg13g2/corr_channel/base/3_place.odb -j "$jobs" \
    --out "$out/signoff/channel-early"
step top-synth make ci-top-synth NUM_CORES="$jobs"
step top-early signoff_step "$out/top-early.signoff" signoff/corr_top.toml \
    --early build/flow/corr_top/results/ihp-sg13g2/corr_top/base/1_2_yosys.v -j "$jobs" \
    --out "$out/signoff/top-early"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
