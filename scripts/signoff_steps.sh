#!/usr/bin/env bash
# ============================================================================
# signoff_steps.sh -- every level from a clean build, then sign-off
# ============================================================================

out=$1
jobs=$2
flags=()
if [ "${3:-}" = release ]; then
  flags=(--release)
fi
mkdir -p "$out"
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
    echo "    FAILED, see $out/$name.log"
  fi
  grep -h '^SIGNOFF ' "$out/$name.log" | tail -1 | sed 's/^/    /'
}

# Slice: layout to GDS, views for the top, sign-off and own checks
step slice-layout make slice-final slice-views-final slice-picture-final
step slice-signoff signoff run signoff/qce_slice.toml -j "$jobs" "${flags[@]}" --out build/signoff/qce_slice
step slice-scan make slice-scan-check slice-scan-check-bad
step slice-floorplan make slice-check-floorplan slice-check-floorplan-bad

# Top: layout to the assembled GDS, sign-off and own checks
step top-layout make top-final top-picture
step top-signoff signoff run signoff/qce_top.toml -j "$jobs" "${flags[@]}" --out build/signoff/qce_top
step top-checks make top-checks top-checks-bad
step top-scan make top-scan-check top-scan-check-bad

# Four-state run of the control outputs
step xcheck make xcheck xcheck-bad

# Formal proofs of the surviving mutants and their bad cases
step mutant-proofs make mutant-proofs mutant-proofs-bad

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
