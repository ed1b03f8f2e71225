#!/usr/bin/env bash
# Four-state control output check

set -u
: "${FILES:?}" "${SIM:?}" "${OUT:?}"
LABEL=${LABEL:-design}
TIMEOUT=${TIMEOUT:-1800}
here=$(cd "$(dirname "$0")/.." && pwd)

echo "four-state: control outputs of the $LABEL after both resets, in four states"
fail() {
  echo "four-state $LABEL: FAIL ($1)"
  exit 1
}
for file in $FILES; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$OUT"

# simulate from unknown registers and memories
printf '%s\n' $FILES "$here/tb/xcheck/xcheck_tb.sv" > "$OUT/files.f"
timeout "$TIMEOUT" $SIM -f "$OUT/files.f" --top xcheck_tb > "$OUT/sim.log" 2>&1
simulated=$?
grep -E '^(both|[0-9]+|XCHECK)' "$OUT/sim.log" | head -30

if [ $simulated -ne 0 ] || ! grep -q '^XCHECK PASS' "$OUT/sim.log"; then
  grep -q '^XCHECK' "$OUT/sim.log" || tail -n 5 "$OUT/sim.log"
  fail "simulation exit $simulated, see $OUT/sim.log"
fi
echo "four-state $LABEL: PASS"
