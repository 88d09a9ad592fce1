# Bad input for scripts/scan_shift_sim.sh: a partition chain description with flop 900 of chain 2
# left out, the length and parity changed to match, so only the simulation can tell.
# awk -f tests/cases/chains_drop_flop.awk CHAINS CHAINS > DAMAGED
NR == FNR {
  if ($1 == "2" && $2 == "900") {
    dropped = $6
  }
  next
}

$1 == "chain" && $2 == "2" {
  $7 = $7 - 1
  $13 = ($13 + dropped) % 2
}

$1 == "2" && $2 ~ /^[0-9]+$/ {
  if ($2 == 900) {
    next
  }
  if ($2 > 900) {
    $2 = $2 - 1
  }
}

{
  print
}
