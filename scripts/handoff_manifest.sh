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

commit=$(git -C "$(dirname "$0")/.." describe --always --dirty --abbrev=7)
verdict=$(grep -E '^clock_report \S+: ' "$clock_log" | tail -n 1)

# a report names the commit it was run on, every other view comes from this checkout
{
  echo "Agnel-ED hand-off views, written from the checkout at $commit"
  echo "clock report: ${verdict#clock_report }"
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
