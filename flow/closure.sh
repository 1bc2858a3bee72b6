#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# closure.sh  Closing rounds on the touched-up database
# ----------------------------------------------------------------------------

# A round repairs slew, setup and functional hold on the sign-off command's
# parasitics of its input (flow/closure.tcl), then shift hold with the ECO
# stage's shift session on fresh parasitics. A result is taken only once the
# sign-off command has extracted it, so that a session that leaves an open
# net is dropped (run closure-02: after a shift session that changed nothing,
# two solver nets had no parasitics). The rounds stop once a session finds
# nothing to repair, after three at most.

set -euo pipefail

flow_dir=${FLOW_DIR:-build/flow}
work=$flow_dir/closure
openroad="openroad -no_init -exit"
rm -rf "$work"
mkdir -p "$work"
: > "$work/closure.rpt"

parasitics() {
  local database=$1 name=$2
  local folder=$work/$name
  mkdir -p "$folder/in"
  ln -s "$(realpath "$database")" "$folder/in/final.odb"
  ln -s "$(realpath "$flow_dir/synth.v")" "$folder/in/synth.v"
  if ! signoff run signoff/amf_chip.toml --only parasitics -D flow="$folder/in" --out "$folder/signoff" -j 4 \
       > "$folder/signoff.log" 2>&1; then
    echo "closure: sign-off parasitics of $database failed, see $folder/signoff.log" >&2
    return 1
  fi
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    if [ ! -s "$folder/signoff/parasitics/$corner.spef" ]; then
      echo "closure: no $corner parasitics for $database" >&2
      return 1
    fi
  done
  echo "$folder/signoff/parasitics"
}

database=$flow_dir/touchup.odb
spef=$(parasitics "$database" touchup)
for round in 1 2 3; do
  CLOSURE_ROUND=$round CLOSURE_IN=$database CLOSURE_OUT=$work/round$round.odb CLOSURE_PARASITICS=$spef \
    $openroad flow/closure.tcl 2>&1 | tee -a "$work/closure.log"
  test -s "$work/round$round.odb"
  cat "$work/round$round.rpt" >> "$work/closure.rpt"
  if [ "$(cat "$work/round$round.odb.status")" = 1 ]; then
    echo "closure: round $round found nothing to repair" | tee -a "$work/closure.rpt"
    break
  fi
  if ! spef=$(parasitics "$work/round$round.odb" round$round); then
    echo "closure: the result of round $round is dropped" | tee -a "$work/closure.rpt"
    break
  fi
  database=$work/round$round.odb
  mkdir -p "$work/shift$round"
  FLOW_DIR=$work/shift$round ECO_STEP=shift ECO_IN=$database \
    ECO_OUT=$work/round${round}_shift.odb ECO_PARASITICS=$spef \
    $openroad flow/eco.tcl 2>&1 | tee -a "$work/closure.log"
  test -s "$work/round${round}_shift.odb"
  cat "$work/shift$round/eco.rpt" >> "$work/closure.rpt"
  if [ "$(cat "$work/round${round}_shift.odb.status")" = 1 ]; then
    continue
  fi
  if shift_spef=$(parasitics "$work/round${round}_shift.odb" round${round}_shift); then
    database=$work/round${round}_shift.odb
    spef=$shift_spef
  else
    echo "closure: the shift result of round $round is dropped" | tee -a "$work/closure.rpt"
  fi
done

cp "$database" "$flow_dir/closure.odb"
echo "closure: $database is the result" | tee -a "$work/closure.rpt"
cat "$work/closure.rpt"
