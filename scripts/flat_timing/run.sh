#!/bin/bash
# Flat timing of cde_top and its slices from their final databases: ./scripts/flat_timing/run.sh [base | eco]

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."
# The base by default; 'eco' times stepping B from the ECO databases and constraints.
case "${1:-base}" in
  base)
    top=build/cde_top; slice=build/cde_slice; sdc_dir=constraints; work=build/flat_timing ;;
  eco)
    top=build/cde_top_eco; slice=build/cde_slice_eco; sdc_dir=eco; work=build/flat_timing_eco ;;
  *)
    echo "flat timing FAIL: unknown stepping '$1' (base or eco)" >&2
    exit 1 ;;
esac
mkdir -p "$work"

# Sign-off runs always read the top's SPEF.
unset FLAT_TIMING_WITHOUT_TOP_SPEF

# Inputs
for file in $top/final.odb $top/final.spef $slice/final.odb $slice/final.spef \
            $sdc_dir/cde_top_func.sdc $sdc_dir/cde_top_shift.sdc; do
  if [ ! -f "$file" ]; then
    echo "flat timing FAIL: $file is missing" >&2
    exit 1
  fi
done
for dir in $top $slice; do
  if [ "$dir/final.spef" -ot "$dir/final.odb" ]; then
    echo "flat timing FAIL: $dir/final.spef is older than its database" >&2
    exit 1
  fi
done
if ! command -v sta > /dev/null; then
  echo "flat timing FAIL: OpenSTA (sta) is not on PATH" >&2
  exit 1
fi

# Netlists
for level in cde_top cde_slice; do
  if [ $level = cde_top ]; then dir=$top; else dir=$slice; fi
  if ! FLAT_DB=$dir/final.odb FLAT_NETLIST=$work/$level.v \
       openroad -no_init -threads 1 -exit "$here/netlist.tcl" > "$work/${level}_netlist.log" 2>&1; then
    echo "flat timing FAIL: write_verilog failed on $dir/final.odb, see $work/${level}_netlist.log" >&2
    exit 1
  fi
done

# One session for each corner and mode
# A mode's exceptions, case analysis and referenced port delays cannot be cleared for the next mode.
status=0
for corner in slow typical fast; do
  for mode in func shift; do
    log=$work/${corner}_${mode}.log
    start=$SECONDS
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_WORK=$work FLAT_TOP=$top FLAT_SLICE=$slice FLAT_SDC_DIR=$sdc_dir \
      sta -no_init -no_splash -exit "$here/flat_timing.tcl" > "$log" 2>&1
    result=$?
    line=$(grep '^flat timing ' "$log")
    if [ -z "$line" ]; then
      line="flat timing $corner $mode FAIL: $(grep -m1 '^Error' "$log" || echo 'the session stopped'), see $log"
    fi
    if [ $result -ne 0 ]; then
      status=1
    fi
    echo "$line [$((SECONDS - start)) s]"
  done
done
exit $status
