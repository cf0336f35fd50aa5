#!/usr/bin/env bash
# Prove a miter's output 'bad' low in every cycle from a start of zeros
#
#   scripts/prove_miter.sh LOG TOP FILE...
#
# Exit 0 when the property is proved, 1 when a cycle is found that raises it, 2 for anything else:
# a file that does not read, a time-out or a proof without a verdict.
set -u -o pipefail
log=$1
top=$2
shift 2
aig=${log%.log}.aig

# Flatten to an AIG whose registers start at zero
if ! yosys -q -l "$log" -p "read_slang --single-unit --ignore-assertions $* --top $top; prep -top $top; \
    memory -nomap; memory_map; opt_clean; flatten; async2sync; dffunmap; techmap; opt_clean; \
    setundef -zero -init; aigmap; opt_clean; write_aiger -zinit $aig" > /dev/null 2>&1; then
  tail -n 5 "$log"
  echo "proof $top: the design does not read"
  exit 2
fi

# Property-directed reachability
timeout "${PROOF_SECONDS:-900}" yosys-abc -c "read_aiger $aig; print_stats; pdr" >> "$log" 2>&1
if grep -q '^Property proved' "$log"; then
  echo "proof $top: proved ($(grep -o 'Time = *[0-9.]* sec' "$log" | tail -n 1))"
  exit 0
fi
if grep -q 'was asserted in frame' "$log"; then
  echo "proof $top: fails, $(grep -o 'asserted in frame [0-9]*' "$log" | tail -n 1)"
  exit 1
fi
echo "proof $top: no verdict (see $log)"
exit 2
