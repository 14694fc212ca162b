#!/bin/bash
# One step of make signoff: scripts/signoff_step.sh NAME "BUILT FILES" COMMAND...
#
# A release run can outlast a working session, and make then resumes it in the same build folder. So each
# step keeps its verdict under build/signoff/steps, and a step that passed is not run again while its key
# holds. The key covers every committed file except the documents and run records (runs/signoff.csv, which
# sign-off compares with, is kept in), any uncommitted change to them, the built files that the step reads,
# and the command.
set -uo pipefail
cd "$(dirname "$0")/.."
name=$1
built=$2
shift 2
steps=build/signoff/steps
mkdir -p $steps

# Key
sources() {
  git ls-files -s | grep -v -P '\t(README\.md|doc/|runs/)' || return 1
  git ls-files -s runs/signoff.csv || return 1
  git diff HEAD -- . ':!README.md' ':!doc' ':!runs' || return 1
  git diff HEAD -- runs/signoff.csv || return 1
}
if ! key=$( { sources && { [ -z "$built" ] || sha256sum $built; } && echo "$*"; } | sha256sum | cut -d' ' -f1); then
  echo "=== $name FAILED: its key could not be made (a built file is missing, or git failed)"
  echo FAILED > $steps/$name.result
  exit 0
fi

if [ -f $steps/$name.key ] && [ "$(cat $steps/$name.key)" = "$key" ] && [ "$(cat $steps/$name.result)" = passed ]; then
  echo "=== $name passed on an earlier run with the same inputs (key ${key:0:12}), not run again; log $steps/$name.log"
  exit 0
fi

rm -f $steps/$name.key $steps/$name.result
echo "=== $name: $*"
start=$SECONDS
if "$@" > $steps/$name.log 2>&1; then
  result=passed
else
  result=FAILED
fi
echo "$key" > $steps/$name.key
echo $result > $steps/$name.result
tail -n 3 $steps/$name.log | sed 's/^/    /'
echo "=== $name $result in $((SECONDS - start)) s"
