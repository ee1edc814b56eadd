#!/usr/bin/env bash
# the frozen design's sources and scripts, as digests: "write COMMIT" lists them from a commit of the repository,
# "check [ROOT]" compares a checkout with the list and names every file that differs or is missing
set -uo pipefail
cd "$(dirname "$0")/.."
list=eco/frozen/sources.sha256

# what a stage of the frozen build or its bench reads from the checkout
paths=(rtl tb model tests/cases flow constraints design.json designs
  scripts/check_floorplan.tcl scripts/handoff_manifest.sh scripts/handoff_sdc.tcl scripts/report_units.tcl
  scripts/save_image.tcl scripts/write_netlist.tcl)

case "${1:-}" in
  write)
    commit=${2:?frozen_sources.sh write COMMIT}
    git rev-parse --verify --quiet "$commit^{commit}" > /dev/null || { echo "frozen_sources: no commit $commit"; exit 1; }
    echo "# written by scripts/frozen_sources.sh write $(git rev-parse "$commit")"
    git ls-tree -r --name-only "$commit" -- "${paths[@]}" | while read -r file; do
      echo "$(git show "$commit:$file" | sha256sum | cut -d' ' -f1)  $file"
    done
    ;;
  check)
    root=${2:-.}
    [ -s "$list" ] || { echo "frozen_sources: no list $list"; exit 1; }
    files=$(grep -vc '^#' "$list")
    [ "$files" -gt 0 ] || { echo "frozen_sources: $list lists no file"; exit 1; }
    differ=$(cd "$root" && grep -v '^#' "$OLDPWD/$list" | sha256sum --check --quiet 2>&1)
    if [ -n "$differ" ]; then
      echo "$differ" | sed 's/^/frozen_sources: /'
      echo "frozen_sources: FAIL, the checkout's frozen sources differ from $(head -1 "$list" | awk '{print $NF}')"
      exit 1
    fi
    echo "frozen_sources: $files files equal to $(head -1 "$list" | awk '{print $NF}')"
    ;;
  *)
    echo "usage: frozen_sources.sh write COMMIT | check [ROOT]"
    exit 2
    ;;
esac
