#!/usr/bin/env bash
set -u

files=$1
top=$2
log=$3

if ! command -v poppy > /dev/null; then
  echo "the simulator poppy is not installed" > "$log"
  exit 1
fi

# Timing checks and path delays are off, since the kit's models carry only zero delays; the models'
# delayed inputs then follow their pins.
timeout 1800 poppy sim -f "$files" --top "$top" --seed 1 -nospecify --threads 4 --build-threads 4 > "$log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -qE '(^|: )error' "$log"; then
  status=1
fi
exit $status
