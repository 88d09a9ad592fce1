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

source scripts/equiv_unit.sh
equiv_unit tns_part_merge "$work/reference/tns_part_merge.v $work/reference/tns_part_sort_layer.v \
  $work/reference/tns_part_compare_exchange.v" "${sources[*]}" \
  stage2_records stage3_records stage4_records stage5_records stage6_records final_records
echo "merge_equiv: PASS, $proven equivalences proved against $reference"
