#!/bin/bash
# usage: handoff_manifest.sh FOLDER CLOCK_REPORT_LOG VIEW...
set -euo pipefail

folder=$1
clock_log=$2
shift 2

# every expected view, not empty
missing=0
for view in "$@"; do
  if [ ! -s "$folder/$view" ]; then
    echo "handoff: $view is missing or empty"
    missing=$((missing + 1))
  fi
done
if [ "$missing" -gt 0 ]; then
  echo "handoff: $missing of $# views missing, no manifest written"
  exit 1
fi

# each level's GDS is filled: the fill stage's log gives its fill shapes and decap cells (FILL_LOGS, LEVEL=LOG pairs)
fill_lines=()
for pair in ${FILL_LOGS:?FILL_LOGS is not set}; do
  level=${pair%%=*}
  log=${pair#*=}
  layers=$(grep -c 'FLW-0903\] fill ' "$log" 2>/dev/null || true)
  if [ "${layers:-0}" -ne 7 ]; then
    echo "handoff: $level is not filled on every metal layer (log $log)"
    exit 1
  fi
  shapes=$(grep 'FLW-0903\] fill ' "$log" | awk '{sum += $5} END {print sum}')
  decaps=$(sed -n 's/.*FLW-0905\] fill: \([0-9]*\) decap cells.*/\1/p' "$log")
  fill_lines+=("filled: $level, $shapes metal fill shapes on Metal1 to TopMetal2 and ${decaps:-no} decap cells")
done

commit=$(git -C "$(dirname "$0")/.." describe --always --dirty --abbrev=7)
verdict=$(grep -E '^clock_report \S+: ' "$clock_log" | tail -n 1)

# a report names the commit it was run on, every other view comes from this checkout
{
  echo "Agnel-ED hand-off views, written from the checkout at $commit"
  echo "clock report: ${verdict#clock_report }"
  printf '%s\n' "${fill_lines[@]}"
  echo
  printf '%-36s %12s  %s\n' file bytes commit
  (cd "$folder" && find . -type f ! -name manifest.txt | sed 's|^\./||' | sort) | while read -r file; do
    source=$commit
    if [[ $file == *.rpt ]]; then
      source=$(sed -n 's/^commit //p' "$folder/$file" | head -n 1)
    fi
    printf '%-36s %12s  %s\n' "$file" "$(stat -c %s "$folder/$file")" "${source:-not named in the report}"
  done
} > "$folder/manifest.txt"
