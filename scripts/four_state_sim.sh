#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${XCHECK_RTL:-rtl}
work=build/xcheck
mkdir -p "$work"
rm -f "$work"/xcheck.vvp "$work"/*.log "$work"/*.txt

fail() {
  echo "FAIL four-state: $*"
  exit 1
}

# Icarus 12 rejects the labelled assertions of the RTL, so an older copy found first on the
# path is refused by name rather than by a page of syntax errors.
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] && [ "$version" -ge 13 ] \
  || fail "$(command -v iverilog) is version ${version:-unknown}, 13 or later is needed"
[ -f "$rtl/rpe_top.sv" ] || fail "no rpe_top.sv in $rtl"

# BUILD
# Icarus warns that it makes some always_comb blocks sensitive to whole vectors and that the
# assertions are not synthesizable, which changes nothing here.
iverilog -g2012 -o "$work/xcheck.vvp" -s rpe_xcheck_tb \
  models/*.sv "$rtl"/*.sv tb/cells/*.sv tb/xcheck/*.sv > "$work/build.log" 2>&1 \
  || { grep -m 20 -i 'error' "$work/build.log"; fail "compilation, see $work/build.log"; }

# SIMULATE
status=0
vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1 || status=$?
grep -v 'finish called' "$work/sim.log" > "$work/sim.txt" || true
sed -n '1,24p' "$work/sim.txt"
if [ "$(wc -l < "$work/sim.txt")" -gt 24 ]; then
  echo "..."
  tail -n 4 "$work/sim.txt"
fi
[ "$status" -eq 0 ] || fail "vvp exited with $status"
if grep -q '^ERROR' "$work/sim.txt"; then
  fail "unknown control output or failed assertion, see $work/sim.log"
fi
[ "$(tail -n 1 "$work/sim.txt")" = "XCHECK PASS" ] || fail "no pass line, see $work/sim.log"
echo "PASS four-state"
