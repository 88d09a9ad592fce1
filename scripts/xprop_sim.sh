#!/usr/bin/env bash
# Four-state simulation of tns_top: no control output unknown once reset has acted
# Usage: scripts/xprop_sim.sh WORK [SOURCE...]
# Without sources it runs the RTL; for a netlist, give the netlists and their cell models.
set -euo pipefail

fail() {
  echo "xprop_sim: FAIL $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: scripts/xprop_sim.sh WORK [SOURCE...]"
work=$(realpath -m "$1")
shift
sources=()
for source in "$@"; do
  sources+=("$(realpath -m "$source")")
done
cd "$(dirname "$0")/.."
timeout_seconds=${XPROP_SIM_TIMEOUT:-1800}

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
rm -rf "$work"
mkdir -p "$work"

if [ ${#sources[@]} -eq 0 ]; then
  sources=(rtl/top/*.v rtl/part/*.v rtl/common/*.v sim/fakeram_256x64.v sim/fakeram_256x128.v "$work/clock_gate_cell.v")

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
fi
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "no source $source"
done

iverilog -g2005 -o "$work/sim.vvp" -s tns_top_xprop_tb tests/xprop/tns_top_xprop_tb.v "${sources[@]}" \
  > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; fail "compile"; }

status=0
(cd "$work" && timeout "$timeout_seconds" vvp -n sim.vvp > sim.log 2>&1) || status=$?
grep -E "ns: |^xprop|^no end|^IDCODE" "$work/sim.log" | head -n 30
[ "$status" -eq 124 ] && fail "simulation timed out after $timeout_seconds s"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $work/sim.log"
grep -q "^xprop: PASS" "$work/sim.log" || fail "no pass line in $work/sim.log"
echo "xprop_sim: PASS"
