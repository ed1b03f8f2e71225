#!/usr/bin/env bash
# Scan shift check

set -u
: "${NETLIST:?}" "${LIBERTY:?}" "${CELL_MODELS:?}" "${MACRO_MODELS:?}" "${SIM:?}" "${OUT:?}"
export NETLIST LIBERTY
export TOP=${TOP:-mannheim_fec}
export CHAINS=${CHAINS:-16}
export RECORD=${RECORD:-}
export PLUSARGS=$OUT/plusargs.f
STA=${STA:-sta -no_init -exit}
TIMEOUT=${TIMEOUT:-1800}
here=$(cd "$(dirname "$0")/.." && pwd)

echo "scan shift: $CHAINS chains of $NETLIST, scan_en high, both clocks at the shift period"
fail() {
  echo "scan shift: FAIL ($1)"
  exit 1
}
for file in "$NETLIST" $LIBERTY $CELL_MODELS $MACRO_MODELS $RECORD; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$OUT"
rm -f "$PLUSARGS" "$OUT"/*.log

# trace the chains
echo "scan shift: tracing the chains"
timeout "$TIMEOUT" $STA "$here/scripts/scan_shift_check.tcl" > "$OUT/trace.log" 2>&1
traced=$?
grep -E '^(chain|scan|read)' "$OUT/trace.log"
[ "$(wc -l < "$PLUSARGS" 2>/dev/null || echo 0)" -eq "$CHAINS" ] || fail "trace ended early, see $OUT/trace.log"

# shift through every chain
echo "scan shift: simulating"
printf '%s\n' $CELL_MODELS $MACRO_MODELS "$NETLIST" "$here/tb/scan/scan_shift_tb.sv" > "$OUT/files.f"
timeout "$TIMEOUT" $SIM -f "$OUT/files.f" -f "$PLUSARGS" --top scan_shift_tb > "$OUT/sim.log" 2>&1
simulated=$?
grep -E '^(chain|shifting|SCAN)' "$OUT/sim.log"

if [ $traced -ne 0 ]; then
  fail "trace, see $OUT/trace.log"
elif [ $simulated -ne 0 ] || ! grep -q '^SCAN PASS' "$OUT/sim.log"; then
  grep -q '^SCAN' "$OUT/sim.log" || tail -n 5 "$OUT/sim.log"
  fail "simulation exit $simulated, see $OUT/sim.log"
fi
echo "scan shift: PASS"
