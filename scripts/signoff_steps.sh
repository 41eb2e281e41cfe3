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
rm -f "$out"/*.result

# Each step leaves its log and a result file, so that steps in the two
# lanes below can be counted together at the end
step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo passed > "$out/$name.result"
  else
    echo failed > "$out/$name.result"
  fi
  local verdict
  verdict=$(grep -h '^SIGNOFF ' "$out/$name.log" | tail -1)
  printf '=== %-16s %-7s %5d s  %s\n' "$name" "$(cat "$out/$name.result")" $((SECONDS - started)) "$verdict"
}

# ----------------------------------------------------------------------------
# Layout: slice, then the top
# ----------------------------------------------------------------------------

step slice-layout make slice-final slice-views-final slice-picture-final
step top-layout make top-final top-picture

# ----------------------------------------------------------------------------
# Sign-off and own checks, in two lanes side by side
# ----------------------------------------------------------------------------

# Lane one: the sign-off command on each level in turn. Its top-level run
# takes about 27 GB, so nothing else of that size runs beside it.
(
  pin=(taskset -c 0-7)
  step slice-signoff "${pin[@]}" signoff run signoff/qce_slice.toml -j "$jobs" "${flags[@]}" --out build/signoff/qce_slice
  step top-signoff "${pin[@]}" signoff run signoff/qce_top.toml -j "$jobs" "${flags[@]}" --out build/signoff/qce_top
) &

# Lane two: the own checks that need no sign-off report, on cores of their
# own
(
  export PIN_CPUS="taskset -c 8-14"
  step slice-scan make slice-scan-check slice-scan-check-bad
  step slice-floorplan make slice-check-floorplan slice-check-floorplan-bad slice-spares slice-spares-bad
  step top-checks make top-flat-timing top-clock-check top-slvt top-channels top-layers top-sources top-spares top-checks-bad
  step top-scan make top-scan-check top-scan-check-bad
  step xcheck make xcheck xcheck-bad
  step mutant-proofs make mutant-proofs mutant-proofs-bad
) &
wait

# IR drop summed over both levels, from the sign-off reports
step top-ir make top-ir

passed=0
failed=0
for result in "$out"/*.result; do
  name=$(basename "$result" .result)
  if [ "$(cat "$result")" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name, see $out/$name.log"
  fi
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -eq 11
