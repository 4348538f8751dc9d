#!/bin/bash
set -u
script=$1
name=$2
out=${FLAT_OUT:-build/project_checks/flat}
threads=${THREADS:-2}
mkdir -p "$out"
excerpt=$out/${name}_excerpt.txt
rm -f "$excerpt"
status=0

for mode in ${FLAT_MODES:-func shift}; do
  for corner in ${FLAT_CORNERS:-SS FF}; do
    log=$out/${name}_${mode}_${corner}.log
    rm -f "$out/${name}_${mode}_${corner}.excerpt"
    CORNER=$corner MODE=$mode FLAT_OUT=$out sta -no_init -no_splash -threads "$threads" -exit "$script" > "$log" 2>&1
    code=$?
    grep -E '^(PASS|FAIL|INFO)  ' "$log"
    if ! grep -q '^session complete' "$log"; then
      printf 'FAIL  %-5s %-2s  %-40s %s\n' "$mode" "$corner" "session" "stopped before its end (status $code), see $log"
      grep -E '^Error' "$log" | head -n 5
      code=1
    fi
    [ "$code" -eq 0 ] || status=1
    cat "$out/${name}_${mode}_${corner}.excerpt" >> "$excerpt" 2>/dev/null
  done
done

if grep -q '^development run' "$out"/${name}_*.log; then
  echo "$name: development run, not signed off"
fi
echo "$name: $( [ $status -eq 0 ] && echo passed || echo FAILED ), excerpt in $excerpt, logs in $out"
exit $status
