#!/usr/bin/env bash
# Sequential equivalence of the partition's counts and append logic before and after the registered fill-count write
# Usage: scripts/counts_equiv.sh WORK [COUNTS_FILE]
# COUNTS_FILE stands in for rtl/part/tns_part_counts.v on the new side, to see the proof fail on a bad variant.
set -euo pipefail

fail() {
  echo "counts_equiv: FAIL $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: scripts/counts_equiv.sh WORK [COUNTS_FILE]"
work=$(realpath -m "$1")
counts=$(realpath -m "${2:-rtl/part/tns_part_counts.v}")
cd "$(dirname "$0")/.."
timeout_seconds=${COUNTS_EQUIV_TIMEOUT:-3600}

# The last revision with the fill count written in the append cycle
reference=${COUNTS_EQUIV_REFERENCE:-631c914}

for tool in git yosys sby timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$counts" ] || fail "no counts file $counts"
git cat-file -e "$reference^{commit}" 2> /dev/null || fail "revision $reference is not in this checkout"
rm -rf "$work"
mkdir -p "$work/reference/rtl/part" "$work/reference/rtl/common" "$work/candidate/rtl/part" "$work/candidate/rtl/common"

# Both sides are today's RTL, the reference with the reference revision's counts unit, so
# that later changes elsewhere in the partition do not show as differences
for side in reference candidate; do
  cp rtl/part/*.v "$work/$side/rtl/part/"
  cp rtl/common/*.v "$work/$side/rtl/common/"
done
git show "$reference:rtl/part/tns_part_counts.v" > "$work/reference/rtl/part/tns_part_counts.v" \
  || fail "no rtl/part/tns_part_counts.v at $reference"
cp "$counts" "$work/candidate/rtl/part/tns_part_counts.v"

# The clock gate wrapper's cell, latching its enable while the clock is low
cat > "$work/clock_gate_cell.v" << 'MODEL'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enabled;
  always @*
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
MODEL

# One side of the miter. Every other block of the partition is cut out, so its
# inputs become outputs of the miter and its outputs free inputs. The fill
# count that each side shows its readers is exposed too (the array on the
# reference side, the array with the write in flight on the new side), because
# induction needs it.
load_side() {
  local name=$1
  local root=$2
  local current=$3
  cat << EOF
read_verilog $work/clock_gate_cell.v
read_verilog -formal tests/equiv/tns_part_proof_top.v
read_verilog $root/rtl/common/tns_clock_gate.v
read_verilog $root/rtl/part/tns_part_counts.v $root/rtl/part/tns_part_append.v $root/rtl/part/tns_part.v
read_verilog -lib $root/rtl/part/tns_part_request_buffer.v $root/rtl/part/tns_part_pending.v
read_verilog -lib $root/rtl/part/tns_part_scoreboard.v $root/rtl/part/tns_part_flush_walk.v
read_verilog -lib $root/rtl/part/tns_part_result.v $root/rtl/part/tns_sram_256x64.v $root/rtl/part/tns_sram_256x128.v
read_verilog -lib -defer $root/rtl/part/tns_part_merge.v $root/rtl/part/tns_part_bist.v
hierarchy -top tns_part_proof_top
proc
flatten
expose -evert tns_part_proof_top/t:*tns_part_* tns_part_proof_top/t:*tns_sram_*
cd tns_part_proof_top
EOF
  for group in $(seq 0 15); do
    for entry in $(seq 0 15); do
      slot=$((16 * group + entry))
      echo "rename dut.u_counts.g_group[$group].g_entry[$entry].$current state_fill_$slot"
      echo "rename dut.u_counts.g_group[$group].g_entry[$entry].retained state_retained_$slot"
    done
  done
  cat << EOF
expose w:state_*
cd
rename tns_part_proof_top $name
design -stash $name
EOF
}

{
  load_side reference "$work/reference" fill
  load_side candidate "$work/candidate" fill_current
  cat << EOF
design -copy-from reference -as reference reference
design -copy-from candidate -as candidate candidate
miter -equiv -flatten -make_assert reference candidate miter
hierarchy -top miter
clk2fflogic
opt -fast
setundef -zero -init
write_rtlil $work/miter.il
EOF
} > "$work/miter.ys"

yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1 || { tail -n 20 "$work/miter.log"; fail "miter build"; }
grep -q "New module port: tns_part_proof_top/state_fill_255" "$work/miter.log" || fail "fill counts not exposed"

# Both sides start from all zeros, the state that one reset cycle leaves in
# the count arrays and the write register. Depth 6 is three clock cycles.
cat > "$work/equiv.sby" << EOF
[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_rtlil miter.il
prep -top miter

[files]
$work/miter.il
EOF

status=0
(cd "$work" && timeout "$timeout_seconds" sby -f equiv.sby > sby.log 2>&1) || status=$?
grep -E "summary|DONE" "$work/sby.log" | sed 's/^SBY [0-9:]* //' | head -n 12
[ "$status" -eq 124 ] && fail "proof timed out after $timeout_seconds s"
grep -q "DONE (PASS" "$work/sby.log" || fail "no proof, see $work/sby.log"
echo "counts_equiv: PASS"
