#!/usr/bin/env bash
# ============================================================================
# handoff_check_bad.sh -- manifest check on damaged copies of a hand-off
# ============================================================================

handoff=$1
scratch=$2
checker="${PYTHON:-python3} $(dirname "$0")/handoff_manifest.py check"

if [ ! -s "$handoff/MANIFEST" ]; then
  echo "no hand-off with a manifest in $handoff"
  exit 1
fi

# The copies share the hand-off's files through hard links, so a file is
# replaced, never written in place, before it is damaged.
fresh_copy() {
  rm -rf "$scratch"
  cp -al "$handoff" "$scratch" 2>/dev/null || cp -a "$handoff" "$scratch"
}

listed_file() {
  awk -v pattern="$1" '!/^#/ && $1 ~ pattern {print $1; exit}' "$handoff/MANIFEST"
}

status=0
expect() {
  local wanted=$1 name=$2
  if $checker "$scratch" 2>&1 | sed 's/^/    /'; [ "${PIPESTATUS[0]}" = 0 ]; then result=pass; else result=fail; fi
  if [ "$result" = "$wanted" ]; then
    echo "    $name: $result as expected"
  else
    echo "    $name: $result, expected $wanted"
    status=1
  fi
}

# Intact copy
fresh_copy
expect pass intact

# One byte changed, size kept
fresh_copy
victim=$(listed_file '\.lib$')
cp "$scratch/$victim" "$scratch/$victim.new"
old=$(dd if="$scratch/$victim.new" bs=1 skip=100 count=1 status=none)
new=X
[ "$old" != X ] || new=Y
printf '%s' "$new" | dd of="$scratch/$victim.new" bs=1 seek=100 conv=notrunc status=none
mv "$scratch/$victim.new" "$scratch/$victim"
echo "=== $victim: byte 100 '$old' -> '$new'"
expect fail changed

# A listed file removed
fresh_copy
victim=$(listed_file '\.spef$')
rm "$scratch/$victim"
echo "=== $victim removed"
expect fail removed

# A file that is not listed
fresh_copy
echo "left over" > "$scratch/reports/notes.txt"
echo "=== reports/notes.txt added"
expect fail unlisted

rm -rf "$scratch"
exit $status
