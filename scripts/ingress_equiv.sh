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

# The clock gate cell as a plain gate, so that the registers have a driven clock
cat > "$work/clock_gate_cell.v" << 'MODEL'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  assign GCLK = CLK & (ENA | SE);
endmodule
MODEL

# Registers and ports match by name; the keep attributes go, since they only steer synthesis
cat > "$work/equiv.ys" << SCRIPT
read_verilog $work/clock_gate_cell.v rtl/common/tns_clock_gate.v $work/reference/tns_ingress.v
hierarchy -check -top tns_ingress
proc
flatten
opt_clean
rename tns_ingress gold
design -stash gold

read_verilog $work/clock_gate_cell.v rtl/common/tns_clock_gate.v $hash_file rtl/top/tns_ingress.v
hierarchy -check -top tns_ingress
proc
flatten
setattr -unset keep w:*
opt_clean
rename tns_ingress gate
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
for register in beat skid beat_valid skid_valid in_ready; do
  grep -q "Presumably equivalent wires: $register" "$work/equiv.log" || fail "$register not matched"
done
echo "ingress_equiv: PASS, $proven equivalences proved against $reference"
