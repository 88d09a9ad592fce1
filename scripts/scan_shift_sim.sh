#!/usr/bin/env bash
# Scan shift simulation of a stitched database against its chain description
# Usage: scripts/scan_shift_sim.sh DB [CHAINS] [WORK]
# CHAINS defaults to chains.txt beside DB, WORK to scan_sim beside DB.
set -euo pipefail

fail() {
  echo "scan_shift_sim: FAIL $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: scripts/scan_shift_sim.sh DB [CHAINS] [WORK]"
db=$(realpath -m "$1")
chains=$(realpath -m "${2:-$(dirname "$db")/chains.txt}")
work=$(realpath -m "${3:-$(dirname "$db")/scan_sim}")
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
timeout_seconds=${SCAN_SIM_TIMEOUT:-3600}

for tool in openroad yosys iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$db" ] || fail "no database $db"
[ -f "$chains" ] || fail "no chain description $chains"
rm -rf "$work"
mkdir -p "$work"

# Netlist without the cells that have no signal pins (taps, fill, decap)
cat > "$work/netlist.tcl" << EOF
read_db $db
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    set signals 0
    foreach mterm [\$master getMTerms] {
      if { [\$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { \$signals == 0 } {
      lappend physical [\$master getName]
    }
  }
}
puts "level [[ord::get_db_block] getName]"
write_verilog -remove_cells \$physical $work/netlist.v
EOF
openroad -threads 4 -no_init -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
  || fail "write_verilog failed, see $work/netlist.log"
level=$(sed -n 's/^level \(.*\)$/\1/p' "$work/netlist.log")
bench=tests/scan/${level}_scan_tb.sv
[ -f "$bench" ] || fail "no testbench $bench for $level"

# Cell models from the typical Liberty of every Vt; clock gates come from the generator
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
: > "$work/cells.ys"
for vt in LVT RVT SLVT; do
  for family in AO INVBUF OA SIMPLE SEQ; do
    files=("$lib_dir"/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*)
    [ -f "${files[0]}" ] || fail "no $family $vt Liberty in $lib_dir"
    echo "read_liberty -ignore_miss_func ${files[0]}" >> "$work/cells.ys"
  done
done
echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
yosys -q -l "$work/cells.log" -s "$work/cells.ys" > /dev/null || fail "cell models failed, see $work/cells.log"

python3 tests/scan/scan_bench_data.py --chains "$chains" --netlist "$work/netlist.v" --out "$work" \
  || fail "testbench data from $chains"

iverilog -g2012 -o "$work/sim.vvp" -s "${level}_scan_tb" -I "$work" \
  "$bench" "$work/netlist.v" "$work/cells.v" "$work/clock_gate_cells.v" sim/fakeram_256x64.v \
  sim/fakeram_256x128.v > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; fail "compile"; }

status=0
(cd "$work" && timeout "$timeout_seconds" vvp -n sim.vvp > sim.log 2>&1) || status=$?
grep -E "^(chain|snapshot|scan shift)" "$work/sim.log" | head -n 40
[ "$status" -eq 124 ] && fail "simulation timed out after $timeout_seconds s"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $work/sim.log"
grep -q "^scan shift: PASS" "$work/sim.log" || fail "no pass line in $work/sim.log"
echo "scan_shift_sim: PASS $db against $chains"
