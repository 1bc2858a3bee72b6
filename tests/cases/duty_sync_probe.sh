#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# duty_sync_probe.sh  scripts/check_duty_sync.tcl must fail on constraints
#                     that time clk at 50% only and false-path the hold of
#                     the soft-reset and divider synchronizers' second stage
# ----------------------------------------------------------------------------
#
# usage: tests/cases/duty_sync_probe.sh DATABASE SPEF OUT_DIR  (SPEF may be
#        'placement', as for the check)
#
# The bad constraints are the project's own with the duty allowance of
# common.sdc taken out and the clear-pin exceptions of func.sdc widened to
# every pin of the stages. The probe passes when, on the bad constraints, the
# check exits 1 with a FAIL line for halfcycle_fr that finds the constraints
# optimistic and one for sync_hops that finds hops not timed by a clock
# check, and when, on the project's constraints, neither fault is reported.
# On a database before the clock tree (CI) slack is not judged.

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 DATABASE SPEF OUT_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
database=$(realpath "$1")
spef=$2
[ "$spef" = placement ] || spef=$(realpath "$spef")
out=$3

rm -rf "$out"
mkdir -p "$out/sdc"
cp "$root"/sdc/*.sdc "$out/sdc/"

# Take out the duty allowance: from its comment to the end of its second loop
sed -i '/^# clk may have a duty cycle/,/^}$/d; /^foreach vid_clk/,/^}$/d' "$out/sdc/common.sdc"
# Widen the exceptions to every pin of the stages
sed -i -e 's|get_pins {u_core.u_reset_fe.stage\*_q\*/RESET_B u_core.u_reset_dp.stage\*_q\*/RESET_B}|get_cells {u_core.u_reset_fe.stage*_q* u_core.u_reset_dp.stage*_q*}|' \
       -e 's|get_pins u_core.u_video_out.divider_stage\*_q\*/RESET_B|get_cells u_core.u_video_out.divider_stage*_q*|' "$out/sdc/func.sdc"

# Each change must have been made, or the probe proves nothing.
if grep -q "clk_duty_allowance" "$out/sdc/common.sdc" || grep -q "RESET_B" "$out/sdc/func.sdc"; then
  echo "PROBE FAIL: the bad constraints were not made"
  exit 1
fi

# run_check FOLDER: the check in func at the slow corner, with FOLDER/sdc as
# the constraints; its log is FOLDER/check.log
run_check() {
  local status=0
  (cd "$1" && env CHECK_DB="$database" CHECK_SPEF="$spef" CHECK_MODE=func CHECK_CORNER=slow \
    openroad -no_init -exit "$root/scripts/check_duty_sync.tcl") > "$1/check.log" 2>&1 || status=$?
  grep -E "^(PASS|FAIL) " "$1/check.log" | cut -c1-240 || true
  return $status
}

failed=0

# The project's constraints: no time beyond the 55% clock and every hop timed
# by a clock check. Slack is not judged here, since the database may be one
# before the clock tree.
mkdir -p "$out/good/sdc"
cp "$root"/sdc/*.sdc "$out/good/sdc/"
echo "== project constraints"
run_check "$out/good" || true
if grep -Eq "^(PASS|FAIL) halfcycle_fr .*\(not 0\.000 ns optimistic\)" "$out/good/check.log" \
   && grep -Eq "^(PASS|FAIL) sync_hops .* 0 checks not made by a clock" "$out/good/check.log"; then
  echo "PROBE PASS: the project's constraints time both"
else
  echo "PROBE FAIL: the project's constraints, see $out/good/check.log"
  failed=1
fi

# The bad constraints: the check must exit 1, and each FAIL must be for the
# fault made (time given beyond the 55% clock, and hops that a clock check
# does not time).
echo "== bad constraints"
status=0
run_check "$out" || status=$?
if [ $status -eq 1 ] && grep -Eq "^FAIL halfcycle_fr .*\([0-9.]+ ns optimistic\)" "$out/check.log" \
   && grep -Eq "^FAIL sync_hops .* [1-9][0-9]* checks not made by a clock" "$out/check.log"; then
  echo "PROBE PASS: the check fails on the bad constraints"
else
  echo "PROBE FAIL: exit code $status on the bad constraints, see $out/check.log"
  failed=1
fi
exit $failed
