#!/usr/bin/env bash
# Flat timing of the chip in every mode and corner, with a summary table
# Usage: flat_timing.sh OUT_DIR TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF
# Environment: MODES, CORNERS, THREADS, JOBS (sessions at once), MAX_UNANNOTATED, ALLOW_ESTIMATED=1
# Exit 0 when every setup and hold slack is at least 0, 1 on a miss, 2 when it cannot run.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -ne 5 ]; then
  echo "usage: $0 OUT_DIR TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF" >&2
  exit 2
fi
out=$1
top_netlist=$2
top_spef=$3
part_netlist=$4
part_spef=$5
modes=${MODES:-func shift capture bist tap}
corners=${CORNERS:-slow fast}
jobs=${JOBS:-1}

if ! command -v sta > /dev/null; then
  echo "flat_timing: sta not found" >&2
  exit 2
fi
for file in "$top_netlist" "$top_spef" "$part_netlist" "$part_spef"; do
  if [ ! -s "$file" ]; then
    echo "flat_timing: missing input $file" >&2
    exit 2
  fi
done

# Sign-off parasitics come from extraction. Estimates are accepted only when asked for, and marked.
# OpenROAD writes estimated parasitics with a fixed date and extracted ones with the real date.
origin() {
  if grep -q -m1 '^\*DATE "11:11:11 Fri 11 11, 1111"' "$1"; then
    echo estimated
  else
    echo extracted
  fi
}
top_origin=$(origin "$top_spef")
part_origin=$(origin "$part_spef")
if [ "$top_origin$part_origin" != extractedextracted ] && [ "${ALLOW_ESTIMATED:-0}" != 1 ]; then
  echo "flat_timing: parasitics not extracted (top $top_origin, partition $part_origin)" >&2
  exit 2
fi

mkdir -p "$out"
export PROJECT=$root FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} ASAP7_USE_VT=${ASAP7_USE_VT:-LVT RVT SLVT}
export TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef PART_NETLIST=$part_netlist PART_SPEF=$part_spef
export THREADS=${THREADS:-1} MAX_UNANNOTATED=${MAX_UNANNOTATED:-10}

run_session() {
  local mode=$1
  local corner=$2
  local name="$out/${mode}_$corner"
  rm -f "$name.txt" "$name.status"
  MODE=$mode CORNER=$corner OUT=$name timeout 3h sta -no_init -exit "$root/scripts/flat_timing.tcl" \
    > "$name.log" 2>&1
  echo "$?" > "$name.status"
}

# sessions, JOBS at a time
for corner in $corners; do
  for mode in $modes; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_session "$mode" "$corner" &
  done
done
wait

# summary table
value() {
  awk -v key="$2" '$1 == key { print $2; found = 1 } END { if (!found) print "?" }' "$1"
}
negative() {
  awk -v slack="$1" 'BEGIN { exit !(slack == "?" || slack + 0 < 0) }'
}

summary="$out/summary.txt"
cannot_run=0
missed=0
{
  echo "Flat timing: top $top_netlist ($top_origin parasitics), partition $part_netlist ($part_origin parasitics)"
  echo "Slack and total negative slack in ps; violations are failing endpoints."
  echo
  printf '%-8s %-6s %10s %12s %7s %10s %12s %7s %6s  %s\n' mode corner setup_wns setup_tns \
    failing hold_wns hold_tns failing nets status
  for corner in $corners; do
    for mode in $modes; do
      name="$out/${mode}_$corner"
      status=ok
      if [ ! -f "$name.txt" ] || ! grep -q '^complete 1$' "$name.txt" \
          || [ "$(cat "$name.status" 2> /dev/null)" != 0 ] || grep -q '^Error' "$name.log"; then
        message=$(grep -m1 '^Error' "$name.log" | sed 's/^Error: [^ ]* [0-9]* //')
        status="error: ${message:-see $name.log}"
        cannot_run=1
        printf '%-8s %-6s %10s %12s %7s %10s %12s %7s %6s  %s\n' "$mode" "$corner" - - - - - - - "$status"
        continue
      fi
      unannotated=$(( $(value "$name.txt" unannotated_drivers) + $(value "$name.txt" partially_unannotated_drivers) ))
      setup=$(value "$name.txt" setup_wns_ps)
      hold=$(value "$name.txt" hold_wns_ps)
      if negative "$setup" || negative "$hold"; then
        status=MISS
        missed=1
      fi
      printf '%-8s %-6s %10s %12s %7s %10s %12s %7s %6s  %s\n' "$mode" "$corner" "$setup" \
        "$(value "$name.txt" setup_tns_ps)" "$(value "$name.txt" setup_violations)" "$hold" \
        "$(value "$name.txt" hold_tns_ps)" "$(value "$name.txt" hold_violations)" "$unannotated" "$status"
    done
  done
} > "$summary"
cat "$summary"

if [ "$cannot_run" -ne 0 ]; then
  exit 2
fi
exit "$missed"
