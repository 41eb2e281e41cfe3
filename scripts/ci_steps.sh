#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh -- runs each CI step and counts the results
# ============================================================================

out=$1
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAILED, last lines of $out/$name.log:"
    tail -25 "$out/$name.log" | sed 's/^/    /'
  fi
}

# Function: lock, design, testbench and mutants at both levels
step function make ci-function

# Design and testbench at the 900 MHz grade
step function-g900 make ci-function-g900

# Four-state run: control outputs known after reset, and its bad case
step xcheck make xcheck xcheck-bad

# Formal proofs of the surviving mutants
step mutant-proofs make mutant-proofs

# Slice through global placement, its checks and equivalence
step slice-flow make ci-slice-flow

# Early sign-off of each level's constraints and taps
step top-synth make top-synth
step early make ci-early

# Floorplan and scan targets of the placed slice
step floorplan make ci-floorplan

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
