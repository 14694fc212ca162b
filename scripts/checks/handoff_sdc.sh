#!/bin/bash
# Hand-off SDC against its mode file read alone: scripts/checks/handoff_sdc.sh HANDOFF_SDC MODE_SDC ODB SPEF
# Settings such as BLOCK_LIBS come from the environment.

set -uo pipefail
if [ $# -ne 4 ]; then
  echo "usage: $0 HANDOFF_SDC MODE_SDC ODB SPEF" >&2
  exit 2
fi
handoff=$1
mode=$2
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "FAIL handoff_sdc: $file is missing or empty"
    exit 1
  fi
done

# Reference: the mode file alone on the same layout, written as the hand-off step writes it
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
if ! env CORNERS=slow SPEF="$4" MODE_SDC="$mode" SDC_OUT="$work/reference.sdc" IN_DB="$3" SDC= \
    openroad -no_init -threads 1 -exit flow/scripts/write_sdc.tcl > "$work/reference.log" 2>&1; then
  tail -20 "$work/reference.log"
  echo "FAIL handoff_sdc: the reference session for $mode failed"
  exit 1
fi

# write_sdc heads its file with comments only
grep -v '^#' "$handoff" > "$work/handoff.body"
grep -v '^#' "$work/reference.sdc" > "$work/reference.body"
if [ ! -s "$work/reference.body" ]; then
  echo "FAIL handoff_sdc: the reference for $mode holds no constraint"
  exit 1
fi
if ! diff "$work/reference.body" "$work/handoff.body" > "$work/diff"; then
  head -40 "$work/diff"
  echo "FAIL handoff_sdc: $handoff differs from $mode read alone in $(grep -c '^[<>]' "$work/diff") lines"
  exit 1
fi
echo "PASS handoff_sdc: $handoff equals $mode read alone ($(wc -l < "$work/reference.body") lines)"
