#!/usr/bin/env bash
# Scan shift simulation of a stitched database against its chain description
# Usage: scripts/scan_shift_sim.sh DB [CHAINS] [WORK] [PART_DB PART_CHAINS]
# CHAINS defaults to chains.txt beside DB, WORK to scan_sim beside DB. The top needs the partition's
# database and description, and its own description from scripts/chain_description.py with --block-chains.
set -euo pipefail

fail() {
  echo "scan_shift_sim: FAIL $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: scripts/scan_shift_sim.sh DB [CHAINS] [WORK] [PART_DB PART_CHAINS]"
db=$(realpath -m "$1")
chains=$(realpath -m "${2:-$(dirname "$db")/chains.txt}")
work=$(realpath -m "${3:-$(dirname "$db")/scan_sim}")
part_db=${4:+$(realpath -m "$4")}
part_chains=${5:+$(realpath -m "$5")}
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
timeout_seconds=${SCAN_SIM_TIMEOUT:-3600}
threads=${NUM_CORES:-4}

for tool in openroad yosys iverilog vvp verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$db" "$chains" $part_db $part_chains; do
  [ -f "$file" ] || fail "no file $file"
done
rm -rf "$work"
mkdir -p "$work"

# Netlist without the cells that have no signal pins (taps, fill, decap)
netlist() {
  cat > "$work/$2.tcl" << EOF
read_db $1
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
write_verilog -remove_cells \$physical $work/$2.v
EOF
  openroad -threads "$threads" -no_init -exit "$work/$2.tcl" > "$work/$2.log" 2>&1 \
    || fail "write_verilog of $1 failed, see $work/$2.log"
}
netlist "$db" netlist
level=$(sed -n 's/^level \(.*\)$/\1/p' "$work/netlist.log")
bench=tests/scan/${level}_scan_tb.sv
[ -f "$bench" ] || fail "no testbench $bench for $level"
netlists=("$work/netlist.v")
block_chains=()
if [ "$level" = tns_top ]; then
  [ -n "$part_chains" ] || fail "the top needs the partition's database and description"
  netlist "$part_db" part
  netlists+=("$work/part.v")
  block_chains=(--block-chains "$part_chains")
fi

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

python3 tests/scan/scan_bench_data.py --chains "$chains" "${block_chains[@]}" "${netlists[@]/#/--netlist=}" \
  --out "$work" || fail "testbench data from $chains"
sources=("$bench" "${netlists[@]}" "$work/cells.v" "$work/clock_gate_cells.v" sim/fakeram_256x64.v \
  sim/fakeram_256x128.v)

# Icarus for a partition. At the top, Verilator with the partition verilated once as a
# hierarchical block: its ports are registered except the chains, which pass straight through.
status=0
if [ "$level" = tns_top ]; then
  cat > "$work/hierarchy.vlt" << 'EOF'
`verilator_config
hier_block -module "tns_part"
EOF
  start=$(date +%s)
  timeout "$timeout_seconds" verilator --binary --timing --hierarchical -j "$threads" --build-jobs "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module "${level}_scan_tb" -o scan_sim --Mdir "$work/obj" -I"$work" "$work/hierarchy.vlt" \
    "${sources[@]}" > "$work/compile.log" 2>&1 || { grep -m 10 "%Error" "$work/compile.log"; fail "compile"; }
  echo "scan_shift_sim: built in $(( $(date +%s) - start )) s"
  start=$(date +%s)
  (cd "$work" && timeout "$timeout_seconds" obj/scan_sim > sim.log 2>&1) || status=$?
  echo "scan_shift_sim: ran in $(( $(date +%s) - start )) s"
else
  iverilog -g2012 -o "$work/sim.vvp" -s "${level}_scan_tb" -I "$work" "${sources[@]}" \
    > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; fail "compile"; }
  (cd "$work" && timeout "$timeout_seconds" vvp -n sim.vvp > sim.log 2>&1) || status=$?
fi
grep -E "^(chain|snapshot|scan shift)" "$work/sim.log" | head -n 40
[ "$status" -eq 124 ] && fail "simulation timed out after $timeout_seconds s"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $work/sim.log"
grep -q "^scan shift: PASS" "$work/sim.log" || fail "no pass line in $work/sim.log"
echo "scan_shift_sim: PASS $db against $chains"
