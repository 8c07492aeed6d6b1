#!/bin/bash
set -u

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
  fi
}

# function: bench on the RTL, mutants and coverage
step function signoff run signoff/mti.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

# every run of the bench in four states with the monitors, the other stage counts, and the monitors' refusals
step bench-sim make bench-sim
step stages make stage-sim-short
step gate-monitor-refuses make test-gate-monitor
step race-monitor-refuses make test-race-monitor
step reset-monitor-refuses make test-reset-monitor
step reset-bound-refuses make test-core-reset-bound
step order-monitor-refuses make test-cell-order-monitor
step pslverr-refuses make test-pslverr-held
step recursion-refuses make test-burst-recursion
step range-step-refuses make test-range-step
step exponent-bounds-refuse make test-exponent-bounds

# counter wrap, the proof of the estimator's write address mutant and of the cell order that it
# assumes, the crossing's proof and its load enables under every reset order, each with its refusal
step wrap make wrap-sim
step wrap-refuses make test-wrap-sim
step write-address-proof make formal-write-address
step write-address-proof-refuses make test-formal-write-address
step settings-crossing-proof make formal-settings-cdc
step settings-crossing-proof-refuses make test-formal-settings-cdc
step cell-order-proof make formal-cell-order
step cell-order-proof-refuses make test-formal-cell-order
step window-first-proof make formal-window-first
step window-first-proof-refuses make test-formal-window-first
step reset-order make reset-order
step reset-order-refuses make test-reset-order

# flow through placement, its netlist against the RTL, constraints on the placed layout
step place make place
step equivalence make equivalence
step early signoff run signoff/mti.toml -j 4 --early build/place/mti.def --out build/signoff/ci_early

# scan chains and reset, with each check's refusal of a bad input
step scan make scan-sim
step scan-refuses make test-scan-sim
step reset make reset-sim
step reset-refuses make test-reset-sim

# floorplan and scan targets, and the check's own refusal of a bad layout
step floorplan make check-floorplan
step floorplan-refuses make test-check-floorplan

echo "$passed passed, $failed failed"
test "$failed" -eq 0
