#!/bin/bash
# Project checks on a final layout: scripts/checks/run.sh cde_slice|cde_top|cde_slice_eco|cde_top_eco [CHECK...]

set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."

level=${1:-}
case $level in
  cde_slice | cde_slice_eco) checks=(slvt_share outline scan_ports hold_buffers sram_lead data_slew clock_slew) ;;
  cde_top | cde_top_eco) checks=(slvt_share outline channels scan_ports hold_buffers data_slew clock_slew) ;;
  *)
    echo "usage: $0 cde_slice|cde_top|cde_slice_eco|cde_top_eco [CHECK...]" >&2
    exit 2
    ;;
esac
shift
if [ $# -gt 0 ]; then
  checks=("$@")
fi

# Stepping B databases are timed with the ECO's constraints and the ECO slice's views. Their outline is the base's.
design=${level%_eco}
constraints=constraints
slice_views=build/cde_slice/views
if [ "$design" != "$level" ]; then
  constraints=eco
  slice_views=build/cde_slice_eco/views
fi

export IN_DB=${IN_DB:-build/$level/final.odb}
export SPEF=${SPEF:-build/$level/final.spef}
export THREADS=1
if [ "$design" = cde_top ]; then
  libs=()
  for corner in slow typical fast; do
    libs+=("$corner" "$slice_views/cde_slice_$corner.lib")
  done
  export BLOCK_LIBS="${libs[*]}"
fi
out=${CHECK_OUT:-build/checks/$level}
corners=${CHECK_CORNERS:-slow typical fast}
modes=${CHECK_MODES:-func shift}
mkdir -p "$out/sessions"

# One openroad session: check, part name, then settings
session() {
  local check=$1
  local part=$out/sessions/$2
  shift 2
  rm -f "$part" "$part.sdc"
  touch "$part"
  env "$@" REPORT="$part" openroad -no_init -threads 1 -exit "$here/$check.tcl" > "$part.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && ! grep -q '^FAIL' "$part"; then
    echo "FAIL $(basename "$part"): openroad ended with status $status, see $part.log" >> "$part"
  elif [ ! -s "$part" ]; then
    echo "FAIL $(basename "$part"): no report lines, see $part.log" >> "$part"
  fi
}

failed=0
for check in "${checks[@]}"; do
  start=$SECONDS
  parts=()
  case $check in
    slvt_share | channels | scan_ports | hold_buffers)
      session "$check" "$check"
      parts=("$check")
      ;;

    # The floorplan sizes the slice on the netlist with scan flops, before placement adds buffers, and the
    # outline never changes after it.
    outline)
      session "$check" "$check" IN_DB="${OUTLINE_DB:-build/$design/scan.odb}"
      parts=("$check")
      ;;

    # Timing sessions, two at a time
    # OpenSTA gives no rising edge behind a clock gate whose scan enable is held at 1, so the registers there
    # have no clock arrival in shift mode. The tree is the same in both modes, and the lead is read in func.
    sram_lead | data_slew | clock_slew)
      check_modes=$modes
      if [ "$check" = sram_lead ]; then
        check_modes=func
      fi
      for corner in $corners; do
        for mode in $check_modes; do
          parts+=("$check.$corner.$mode")
        done
      done
      for ((index = 0; index < ${#parts[@]}; index += 2)); do
        for part in "${parts[@]:index:2}"; do
          IFS=. read -r _ corner mode <<< "$part"
          session "$check" "$part" CORNERS="$corner" MODE="$mode" SDC="$constraints/${design}_$mode.sdc" &
        done
        wait
      done
      ;;

    *)
      echo "FAIL $check: no such check"
      failed=1
      continue
      ;;
  esac

  report=$out/$check.rpt
  for part in "${parts[@]}"; do
    cat "$out/sessions/$part"
  done > "$report"
  if grep -q '^FAIL' "$report"; then
    first=$(grep -m 1 '^FAIL' "$report")
    echo "FAIL $check: $(grep -c '^FAIL' "$report") failed in $report ($((SECONDS - start)) s), first: ${first#FAIL }"
    failed=1
  else
    echo "PASS $check: $report ($((SECONDS - start)) s)"
  fi
done
exit $failed
