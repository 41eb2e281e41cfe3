#!/usr/bin/env bash
# ============================================================================
# signoff_steps.sh -- every level of each speed grade from a clean build,
# then sign-off
# ============================================================================

# Usage: signoff_steps.sh BUILD JOBS 'GRADES' [release]
# The 800 MHz grade builds in BUILD and the 900 MHz grade in BUILD/g900, and
# each grade's step logs and results go to its signoff-steps folder.
build=$1
jobs=$2
grades=$3
flags=()
if [ "${4:-}" = release ]; then
  flags=(--release)
fi

folder_of() {
  if [ "$1" = 900 ]; then echo "$build/g900"; else echo "$build"; fi
}
suffix_of() {
  if [ "$1" = 900 ]; then echo _g900; fi
}
for grade in $grades; do
  case $grade in
    800|900) ;;
    *) echo "unknown speed grade $grade"; exit 2 ;;
  esac
  mkdir -p "$(folder_of "$grade")/signoff-steps"
  rm -f "$(folder_of "$grade")"/signoff-steps/*.result
done

# Each step leaves its log and a result file, so that steps in the two
# lanes below can be counted together at the end
step() {
  local grade=$1 name=$2
  shift 2
  local out started=$SECONDS
  out="$(folder_of "$grade")/signoff-steps"
  if "$@" > "$out/$name.log" 2>&1; then
    echo passed > "$out/$name.result"
  else
    echo failed > "$out/$name.result"
  fi
  local verdict
  verdict=$(grep -h '^SIGNOFF ' "$out/$name.log" | tail -1)
  printf '=== %s %-16s %-7s %5d s  %s\n' "$grade" "$name" "$(cat "$out/$name.result")" $((SECONDS - started)) "$verdict"
}

# ----------------------------------------------------------------------------
# Layout: slice, then the top, grade by grade
# ----------------------------------------------------------------------------

for grade in $grades; do
  step "$grade" slice-layout make slice-final slice-views-final slice-picture-final SPEED_GRADE="$grade"
  step "$grade" top-layout make top-final top-picture SPEED_GRADE="$grade"
done

# ----------------------------------------------------------------------------
# Sign-off and own checks, in two lanes side by side
# ----------------------------------------------------------------------------

# Lane one: the sign-off command on the first grade's slice and on each
# grade's top in turn. A top-level run takes about 27 GB, so no two run side
# by side. A top waits for its own grade's slice, whose run it reads.
first_grade=${grades%% *}
other_grades=${grades#"$first_grade"}
slice_signoff() {
  local grade=$1 suffix
  suffix=$(suffix_of "$grade")
  step "$grade" slice-signoff "${pin[@]}" signoff run "signoff/qce_slice$suffix.toml" -j "$jobs" "${flags[@]}" \
    --out "$(folder_of "$grade")/signoff/qce_slice$suffix"
}
(
  pin=(taskset -c 0-7)
  slice_signoff "$first_grade"
  for grade in $grades; do
    suffix=$(suffix_of "$grade")
    while [ ! -e "$(folder_of "$grade")/signoff-steps/slice-signoff.result" ]; do
      sleep 10
    done
    step "$grade" top-signoff "${pin[@]}" signoff run "signoff/qce_top$suffix.toml" -j "$jobs" "${flags[@]}" \
      --out "$(folder_of "$grade")/signoff/qce_top$suffix"
  done
) &

# Lane two: the other grades' slices, then the own checks that need no
# sign-off report, on cores of their own. The mutants' proofs read the RTL
# alone, which is one design for both grades, at its default parameters, so
# they run once, with the first grade.
(
  pin=(taskset -c 8-14)
  for grade in $other_grades; do
    slice_signoff "$grade"
  done
  export PIN_CPUS="taskset -c 8-14"
  first=1
  for grade in $grades; do
    step "$grade" slice-scan make slice-scan-check slice-scan-check-bad SPEED_GRADE="$grade"
    step "$grade" slice-floorplan make slice-check-floorplan slice-check-floorplan-bad slice-spares slice-spares-bad SPEED_GRADE="$grade"
    step "$grade" top-checks make top-flat-timing top-clock-check top-clock-segments top-slvt top-channels top-layers top-sources top-spares top-checks-bad SPEED_GRADE="$grade"
    step "$grade" top-scan make top-scan-check top-scan-check-bad SPEED_GRADE="$grade"
    step "$grade" xcheck make xcheck xcheck-bad SPEED_GRADE="$grade"
    if [ $first = 1 ]; then
      step "$grade" mutant-proofs make mutant-proofs mutant-proofs-bad
      first=0
    fi
  done
) &
wait

# IR drop summed over both levels, from the sign-off reports
for grade in $grades; do
  step "$grade" top-ir make top-ir SPEED_GRADE="$grade"
done

# Ten steps a grade, and the mutants' proofs once
passed=0
failed=0
for grade in $grades; do
  for result in "$(folder_of "$grade")"/signoff-steps/*.result; do
    name=$(basename "$result" .result)
    if [ "$(cat "$result")" = passed ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "failed: $grade $name, see $(folder_of "$grade")/signoff-steps/$name.log"
    fi
  done
done
expected=$(( $(echo $grades | wc -w) * 10 + 1 ))
echo "$passed passed, $failed failed, of $expected"
test "$failed" -eq 0 && test "$passed" -eq "$expected"
