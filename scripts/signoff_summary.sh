#!/bin/bash
# Verdicts of make signoff's steps: scripts/signoff_summary.sh STEP...
cd "$(dirname "$0")/.."
passed=0
failed=()
for name in "$@"; do
  result=$(cat build/signoff/steps/$name.result 2>/dev/null || echo missing)
  if [ "$result" = passed ]; then
    passed=$((passed + 1))
  else
    failed+=("$name ($result)")
  fi
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
fi
echo "$passed passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
