#!/usr/bin/env bash
# Equivalence of the top's ingress with the one of commit 757d8ef (the group hash as one expression)
# Usage: scripts/ingress_equiv.sh WORK [HASH_FILE]
# HASH_FILE stands in for rtl/top/tns_group_hash.v, to see the proof fail on a bad variant:
#   scripts/ingress_equiv.sh build/ingress_equiv_bad tests/cases/tns_group_hash_wrong_carry.v
set -euo pipefail

fail() {
  echo "ingress_equiv: FAIL $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: scripts/ingress_equiv.sh WORK [HASH_FILE]"
work=$(realpath -m "$1")
hash_file=$(realpath -m "${2:-rtl/top/tns_group_hash.v}")
cd "$(dirname "$0")/.."
timeout_seconds=${INGRESS_EQUIV_TIMEOUT:-600}
reference=757d8ef

for tool in yosys git timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$hash_file" ] || fail "no hash file $hash_file"
git cat-file -e "$reference^{commit}" 2> /dev/null || fail "revision $reference is not in this checkout"
rm -rf "$work"
mkdir -p "$work/reference"
git show "$reference:rtl/top/tns_ingress.v" > "$work/reference/tns_ingress.v"

source scripts/equiv_unit.sh
equiv_unit tns_ingress "$work/reference/tns_ingress.v" "$hash_file rtl/top/tns_ingress.v" \
  beat skid beat_valid skid_valid in_ready
echo "ingress_equiv: PASS, $proven equivalences proved against $reference"
