#!/usr/bin/env bash
# BIST launched from the TAP in a gate-level simulation of tns_top with the tns_part netlist
# Usage: scripts/bist_gate_sim.sh [--model FILE]... [--stuck PARTITION/MACRO] TOP PART DESCRIPTION VECTORS WORK
# TOP and PART are databases (.odb) or netlists (.v); DESCRIPTION and VECTORS come from
# scripts/bist_program.py. A --model file replaces the models of the macros that it declares.
set -euo pipefail

fail() {
  echo "bist_gate_sim: FAIL $*"
  exit 1
}

models=()
stuck=
while [ $# -gt 0 ]; do
  case "$1" in
    --stuck)
      [[ "${2:-}" == u_part*/* ]] || fail "--stuck needs PARTITION/MACRO"
      stuck=$2
      shift 2
      ;;
    --model)
      [ $# -ge 2 ] || fail "--model needs a file"
      models+=("$(realpath -m "$2")")
      shift 2
      ;;
    *)
      break
      ;;
  esac
done
[ $# -eq 5 ] || fail "usage: scripts/bist_gate_sim.sh [--model FILE]... [--stuck PARTITION/MACRO] TOP PART DESCRIPTION VECTORS WORK"
top=$(realpath -m "$1")
part=$(realpath -m "$2")
description=$(realpath -m "$3")
vectors=$(realpath -m "$4")
work=$(realpath -m "$5")
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build_seconds=${BIST_BUILD_TIMEOUT:-5400}
run_seconds=${BIST_RUN_TIMEOUT:-3600}
threads=${NUM_CORES:-4}

for tool in openroad yosys verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for source in "$top" "$part" "$description" "$vectors" "${models[@]}"; do
  [ -f "$source" ] || fail "no file $source"
done
rm -rf "$work"
mkdir -p "$work"

# Netlists of the databases, without the cells that have no signal pins (taps, fill, decap)
netlist() {
  local source=$1
  local name=$2
  if [[ "$source" != *.odb ]]; then
    cp "$source" "$work/$name.v"
    return
  fi
  cat > "$work/$name.tcl" << EOF
read_db $source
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
write_verilog -remove_cells \$physical $work/$name.v
EOF
  openroad -threads "$threads" -no_init -exit "$work/$name.tcl" > "$work/$name.log" 2>&1 \
    || fail "write_verilog of $source failed, see $work/$name.log"
}
netlist "$top" top
netlist "$part" part
top_netlist=$work/top.v
part_netlist=$work/part.v
grep -q "^module tns_top\b" "$top_netlist" || fail "$top_netlist has no module tns_top"
grep -q "^module tns_part\b" "$part_netlist" || fail "$part_netlist has no module tns_part"
grep -q "^ *tns_part " "$top_netlist" || fail "$top_netlist instantiates no tns_part"

# Macro models: the project's, each replaced by a --model file that declares the same module
declare -A model_of
for model in sim/fakeram_256x64.v sim/fakeram_256x128.v "${models[@]}"; do
  modules=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$model")
  [ -n "$modules" ] || fail "no module in $model"
  for module in $modules; do
    model_of[$module]=$(realpath "$model")
  done
done
for module in "${!model_of[@]}"; do
  echo "bist_gate_sim: $module from ${model_of[$module]}"
done

# Cell models from the typical Liberty of every Vt. read_liberty leaves out the clock gate,
# so its model is written here: the enable is latched while the clock is low.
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

: > "$work/clock_gates.v"
for master in $(grep -ho "^ *ICGx[0-9A-Za-z]*_ASAP7_75t_[A-Z]*" "$top_netlist" "$part_netlist" | sort -u); do
  cat >> "$work/clock_gates.v" << EOF
module $master (GCLK, ENA, SE, CLK);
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
EOF
done

# Build, with the partition verilated once as a hierarchical block. Flat, the eight copies took
# Verilator 30 minutes; every partition port is registered, so the block boundary adds no race.
# The C++ is compiled without optimization, which takes 2 minutes instead of over 30.
cat > "$work/hierarchy.vlt" << 'EOF'
`verilator_config
hier_block -module "tns_part"
EOF
mapfile -t model_files < <(printf "%s\n" "${model_of[@]}" | sort -u)
start=$(date +%s)
status=0
timeout "$build_seconds" verilator --binary --timing --hierarchical -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module tns_top_bist_tb -o bist_sim --Mdir "$work/obj" "$work/hierarchy.vlt" \
  tests/bist/tns_top_bist_tb.sv "$top_netlist" "$part_netlist" "$work/cells.v" "$work/clock_gates.v" \
  "${model_files[@]}" > "$work/build.log" 2>&1 || status=$?
build_time=$(( $(date +%s) - start ))
[ "$status" -eq 124 ] && fail "build timed out after $build_seconds s"
[ "$status" -eq 0 ] || { grep -m 10 "%Error" "$work/build.log" || true; fail "build exited with $status, see $work/build.log"; }
echo "bist_gate_sim: built in $build_time s"

# Run
plusargs=("+vectors=$vectors")
if [ -n "$stuck" ]; then
  plusargs+=("+stuck_partition=${stuck%%/*}" "+stuck_macro=${stuck#*/}")
fi
start=$(date +%s)
status=0
(cd "$work" && timeout "$run_seconds" obj/bist_sim "${plusargs[@]}" > sim.log 2>&1) || status=$?
run_time=$(( $(date +%s) - start ))
grep -E "^(bist_gate|fakeram|FIGURE)" "$work/sim.log" | head -n 40
echo "bist_gate_sim: ran in $run_time s"

# Status bits that read wrong, by macro
awk 'NR == FNR && $1 == "status" { what[$2] = $3 " " $4 " " $5; next }
     match($0, /BIST_STATUS\[[0-9]+\]/) {
       bit = substr($0, RSTART + 12, RLENGTH - 13)
       print "bist_gate_sim: status bit " bit " (" what[bit] ") read wrong"
     }' "$description" "$work/sim.log"

[ "$status" -eq 124 ] && fail "simulation timed out after $run_seconds s"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $work/sim.log"
grep -q "^bist_gate: PASS" "$work/sim.log" || fail "no pass line in $work/sim.log"
if [ -n "$stuck" ]; then
  armed=$(grep -c "stuck at 1 in" "$work/sim.log" || true)
  [ "$armed" -eq 1 ] || fail "$armed macros took the stuck bit for $stuck, expected one"
fi

# Cycle count against the description
expected=$(awk '$1 == "cycles" && $2 == "expected" { print $3 }' "$description")
measured=$(awk '$1 == "FIGURE" && $2 == "bist_cycles" { print $3 }' "$work/sim.log")
[ -n "$expected" ] || fail "no expected cycle count in $description"
[ "$measured" = "$expected" ] || fail "BIST took ${measured:-no} cycles, the description expects $expected"
echo "bist_gate_sim: PASS $top with $part, vectors $vectors"
