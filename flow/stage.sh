#!/bin/bash
# reruns COMMAND only when the content of its inputs has changed since the last good run
set -euo pipefail

level=$1
stage=$2
command=$3
shift 3

stamps=${BUILD:-build}/$level/stamps
mkdir -p "$stamps"

# runs that differ only in their thread count share a stamp
hash=$({
  echo "$command" | sed 's/NUM_CORES=[0-9]*//g'
  echo "${STAGE_SETTINGS:-}"
  for input in "$@"; do
    echo "$input"
    cat "$input"
  done
} | sha256sum | cut -d' ' -f1)

if [ -f "$stamps/$stage" ] && [ "$(cat "$stamps/$stage")" = "$hash" ]; then
  echo "$level $stage: inputs unchanged, kept"
  exit 0
fi

rm -f "$stamps/$stage"
start=$(date +%s)
bash -c "$command"
echo "$hash" > "$stamps/$stage"
echo "$level $stage: $(($(date +%s) - start)) s" | tee "$stamps/$stage.time"
