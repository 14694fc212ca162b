#!/bin/bash
# Sign-off of both levels of both steppings and the project's own checks on the final databases. Every step
# runs, and any failure fails the whole.
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# With no row in signoff/pending the runs apply the release bars, which also compare their figures with
# runs/signoff.csv; with rows there, they write their figures to it.
if grep -q '[^[:space:]]' signoff/pending; then
  mode=--record
else
  mode=--release
fi

# A top's run reads its slice's report, so each slice goes first.
step signoff-slice signoff run signoff/cde_slice.toml $mode --out build/signoff/cde_slice
step signoff-top signoff run signoff/cde_top.toml $mode --out build/signoff/cde_top
step signoff-slice-eco signoff run signoff/cde_slice_eco.toml $mode --out build/signoff/cde_slice_eco
step signoff-top-eco signoff run signoff/cde_top_eco.toml $mode --out build/signoff/cde_top_eco

step checks-slice make --no-print-directory checks-slice
step checks-top make --no-print-directory checks-top
step checks-slice-eco make --no-print-directory checks-slice-eco
step checks-top-eco make --no-print-directory checks-top-eco
step check-faults make --no-print-directory check-faults
step flat-timing make --no-print-directory flat-timing
step flat-timing-eco make --no-print-directory flat-timing-eco
step scan-shift-slice bash scripts/scan_shift/run.sh cde_slice build/cde_slice/final.odb
step scan-shift-top bash scripts/scan_shift/run.sh cde_top build/cde_top/final.odb build/cde_slice/final.odb
step four-state make --no-print-directory four-state
step figures make --no-print-directory figures

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
