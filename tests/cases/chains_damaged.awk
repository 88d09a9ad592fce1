# Bad input for scripts/scan_shift_sim.sh: a partition chain description, each damage kept
# consistent within the file, so only the simulation can tell. Chain 0 stays as it was.
#   chain 1: launch edge given as rise, its lockup latch as open while clk is high
#   chain 2: flop 900 left out, the length and parity changed to match
#   chain 3: capture edge given as fall, its first flop as falling-edge
# awk -f tests/cases/chains_damaged.awk CHAINS CHAINS > DAMAGED
NR == FNR {
  if ($1 == "2" && $2 == "900") {
    dropped = $6
  }
  next
}

$1 == "chain" && $2 == "1" {
  $19 = "rise"
}

$1 == "1" && $2 == "lockup" {
  $8 = "high"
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

$1 == "chain" && $2 == "3" {
  $16 = "fall"
}

$1 == "3" && $2 == "0" {
  $8 = "fall"
}

{
  print
}
