#!/usr/bin/env bash
# Equivalence of the merge unit with the one of commit 631c914 (chained compare-exchange layers)
# Usage: scripts/merge_equiv.sh WORK [SOURCE...]
# Without sources it proves the unit in rtl/part. A bad case must fail:
#   scripts/merge_equiv.sh build/merge_equiv_bad rtl/part/tns_part_merge.v rtl/part/tns_part_sort_stage.v \
#     tests/cases/tns_part_exchange_group_wrong_select.v rtl/part/tns_part_record_compare.v
set -euo pipefail

fail() {
  echo "merge_equiv: FAIL $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: scripts/merge_equiv.sh WORK [SOURCE...]"
work=$(realpath -m "$1")
shift
sources=()
for source in "$@"; do
  sources+=("$(realpath -m "$source")")
done
cd "$(dirname "$0")/.."
timeout_seconds=${MERGE_EQUIV_TIMEOUT:-1800}
reference=631c914

for tool in yosys git timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
rm -rf "$work"
mkdir -p "$work/reference"

if [ ${#sources[@]} -eq 0 ]; then
  sources=(rtl/part/tns_part_merge.v rtl/part/tns_part_sort_stage.v rtl/part/tns_part_exchange_group.v
           rtl/part/tns_part_record_compare.v)
fi
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "no source $source"
done

# Reference unit from the repository's history
for module in tns_part_merge tns_part_sort_layer tns_part_compare_exchange; do
  git show "$reference:rtl/part/$module.v" > "$work/reference/$module.v" || fail "no $module.v at $reference"
done

# Both units use the same clock gates on enables that the proof matches too, so the cell is
# modelled as a plain gate to give the registers a driven clock.
cat > "$work/clock_gate_cell.v" << 'MODEL'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  assign GCLK = CLK & (ENA | SE);
endmodule
MODEL

# Registers and ports match by name, so every stage is proved on its own between them
cat > "$work/equiv.ys" << SCRIPT
read_verilog $work/clock_gate_cell.v rtl/common/tns_clock_gate.v $work/reference/tns_part_merge.v
read_verilog $work/reference/tns_part_sort_layer.v $work/reference/tns_part_compare_exchange.v
hierarchy -check -top tns_part_merge
proc
flatten
opt_clean
rename tns_part_merge gold
design -stash gold

read_verilog $work/clock_gate_cell.v rtl/common/tns_clock_gate.v ${sources[*]}
hierarchy -check -top tns_part_merge
proc
flatten
opt_clean
rename tns_part_merge gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_status -assert
SCRIPT

status=0
timeout "$timeout_seconds" yosys -q -l "$work/equiv.log" "$work/equiv.ys" > "$work/yosys.out" 2>&1 || status=$?
grep -E "^Found [0-9]+ .equiv cells in equiv|are proven and|^ERROR" "$work/equiv.log" || true

# Unproven bits by register or port
awk '/Unproven .equiv/ { name = $4; sub(/_gold$/, "", name); sub(/^\\/, "", name); count[name]++ }
     END { for (name in count) printf "  unproven: %s, %d bits\n", name, count[name] }' "$work/equiv.log" | sort
[ "$status" -eq 124 ] && fail "yosys timed out after $timeout_seconds s"
[ "$status" -eq 0 ] || fail "not proved (yosys exit $status), see $work/equiv.log"

summary=$(grep -E "Of those cells [0-9]+ are proven and 0 are unproven" "$work/equiv.log" | tail -n 1)
[ -n "$summary" ] || fail "no proof summary in $work/equiv.log"
proven=$(echo "$summary" | sed -E 's/.*Of those cells ([0-9]+) are proven.*/\1/')
[ "$proven" -gt 0 ] || fail "no equivalences to prove"
for register in stage2_records stage3_records stage4_records stage5_records stage6_records final_records; do
  grep -q "Presumably equivalent wires: $register" "$work/equiv.log" || fail "$register not matched"
done
echo "merge_equiv: PASS, $proven equivalences proved against $reference"
