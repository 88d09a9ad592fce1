# Sequential equivalence of one RTL unit against a reference, register by register, sourced by
# scripts/merge_equiv.sh and scripts/ingress_equiv.sh, which set fail, work, timeout_seconds and
# reference first.
# equiv_unit TOP "GOLD_SOURCES" "GATE_SOURCES" REGISTER...: proves TOP of the gate sources equal
# to TOP of the gold sources and that each named register was matched; prints the count.

# The clock gate cell as a plain gate, so that the registers have a driven clock. Both sides
# use the same gates on the same enables, which the proof matches too.
equiv_clock_gate_model() {
  cat > "$1" << 'MODEL'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  assign GCLK = CLK & (ENA | SE);
endmodule
MODEL
}

equiv_unit() {
  local top=$1
  local gold=$2
  local gate=$3
  shift 3
  equiv_clock_gate_model "$work/clock_gate_cell.v"

  # Registers and ports match by name, so every stage is proved on its own between them
  cat > "$work/equiv.ys" << SCRIPT
read_verilog $work/clock_gate_cell.v rtl/common/tns_clock_gate.v $gold
hierarchy -check -top $top
proc
flatten
opt_clean
rename $top gold
design -stash gold

read_verilog $work/clock_gate_cell.v rtl/common/tns_clock_gate.v $gate
hierarchy -check -top $top
proc
flatten
opt_clean
rename $top gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_status -assert
SCRIPT

  local status=0
  timeout "$timeout_seconds" yosys -q -l "$work/equiv.log" "$work/equiv.ys" > "$work/yosys.out" 2>&1 || status=$?
  grep -E "^Found [0-9]+ .equiv cells in equiv|are proven and|^ERROR" "$work/equiv.log" || true

  # Unproven bits by register or port
  awk '/Unproven .equiv/ { name = $4; sub(/_gold$/, "", name); sub(/^\\/, "", name); count[name]++ }
       END { for (name in count) printf "  unproven: %s, %d bits\n", name, count[name] }' "$work/equiv.log" | sort
  [ "$status" -eq 124 ] && fail "yosys timed out after $timeout_seconds s"
  [ "$status" -eq 0 ] || fail "not proved (yosys exit $status), see $work/equiv.log"

  local summary
  summary=$(grep -E "Of those cells [0-9]+ are proven and 0 are unproven" "$work/equiv.log" | tail -n 1)
  [ -n "$summary" ] || fail "no proof summary in $work/equiv.log"
  proven=$(echo "$summary" | sed -E 's/.*Of those cells ([0-9]+) are proven.*/\1/')
  [ "$proven" -gt 0 ] || fail "no equivalences to prove"
  local register
  for register in "$@"; do
    grep -q "Presumably equivalent wires: $register" "$work/equiv.log" || fail "$register not matched"
  done
}
