#!/bin/bash
# Database report runner

# Run an openroad report script with the tool's notes left out. A crash,
# which is how openroad meets a damaged database, is reported as a failure
# to read it.
set -o pipefail
script=$1
threads=${REPORT_THREADS:-2}
openroad -no_splash -exit -threads "$threads" "$script" 2>&1 | grep --line-buffered -v '^\[INFO'
status=$?
if [ "$status" -gt 1 ]; then
  echo "report: FAIL cannot read database ${REPORT_ODB:-}: $(basename "$script") ended with status $status"
  if [ -n "${REPORT_TEXT:-}" ]; then
    mkdir -p "$(dirname "$REPORT_TEXT")"
    echo "FAIL cannot read database ${REPORT_ODB:-}: openroad ended with status $status" > "$REPORT_TEXT"
  fi
  exit 1
fi
exit "$status"
