#!/bin/sh
# Run one flow stage into its log and add its wall time to times.txt beside the log
set -u
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
end=$(date +%s)
echo "$name $((end - start)) s exit $status" >> "$(dirname "$log")/times.txt"

# OpenROAD can end a failed script with exit 0, so its error lines count too
if [ $status -eq 0 ] && grep -q '^\[ERROR\|^Error:' "$log"; then
  status=1
fi
if [ $status -ne 0 ]; then
  tail -n 25 "$log" >&2
  echo "run_stage.sh: $name failed, see $log" >&2
fi
exit $status
