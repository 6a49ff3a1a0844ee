#!/bin/bash
# ==============================================================================
# stage.sh : run a flow stage unless its inputs are unchanged
# ==============================================================================
#
# stage.sh STAMP OUTPUT LOG INPUT... -- COMMAND...
#
# The stamp holds a hash of the command line and of the content of every input,
# so a stage is redone when either changes, whatever the file dates say.

set -euo pipefail

stamp=$1
output=$2
log=$3
shift 3

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage.sh: no command after --" >&2
  exit 2
fi
shift

digest=$(
  {
    printf '%s\n' "$@"
    for file in "${inputs[@]}"; do
      if [ -f "$file" ]; then
        sha256sum "$file"
      else
        echo "missing $file"
      fi
    done
  } | sha256sum | cut -d' ' -f1
)

name="$(basename "$(dirname "$(dirname "$stamp")")") $(basename "$stamp")"
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$name: up to date"
  exit 0
fi

for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$name: missing input $file" >&2
    exit 1
  fi
done

mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 40 "$log" >&2
  echo "$name: failed after $(( $(date +%s) - start )) s" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "$name: finished without writing $output" >&2
  exit 1
fi
echo "$digest" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
