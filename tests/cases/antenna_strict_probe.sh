#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# antenna_strict_probe.sh  The strict antenna check on a hand-drawn GDS
# ----------------------------------------------------------------------------
#
# usage: tests/cases/antenna_strict_probe.sh OUT_DIR
#
# Three 0.13 um2 gates each carry a 60 um2 Metal1 plate: one alone, one with
# a diode on the plate, and one whose only diffusion is joined over Metal2.
# The kit's own deck flags the first alone. A fourth gate has a plate of
# 27.3 um2, a ratio of 210. The probe passes when the check exits 1 with FAIL
# lines for the first and third gates, none for the second, and a STAND line
# for the fourth.

set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUT_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
rm -rf "$out"
mkdir -p "$out"

"${PYTHON_EXE:-python3}" "$root/tests/cases/antenna_probe_gds.py" "$out/probe.gds"

status=0
"${PYTHON_EXE:-python3}" "$root/scripts/check_antenna_strict.py" "$out/probe.gds" antenna_probe "$out/check" 2 \
  > "$out/check.log" 2>&1 || status=$?
cat "$out/check.log"

verdict=pass
[ $status -eq 1 ] || { echo "antenna probe: check exit code $status, not 1"; verdict=fail; }
grep -q "^FAIL  Ant.b_Metal1 .* gate at (0.935, " "$out/check.log" || { echo "antenna probe: bare gate not flagged"; verdict=fail; }
grep -q "^FAIL  Ant.b_Metal1 .* gate at (60.935, " "$out/check.log" || { echo "antenna probe: gate with a late driver not flagged"; verdict=fail; }
! grep -q "gate at (30.935, " "$out/check.log" || { echo "antenna probe: gate with a diode flagged"; verdict=fail; }
grep -q "^STAND Ant.b_Metal1 .* ratio    210  gate at (90.935, " "$out/check.log" || { echo "antenna probe: ratio of 210 not standing"; verdict=fail; }
[ "$(grep -c '^FAIL' "$out/check.log")" -eq 2 ] || { echo "antenna probe: not exactly two gates flagged"; verdict=fail; }

echo "antenna probe: $verdict"
[ $verdict = pass ]
