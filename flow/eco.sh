#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco.sh  Repair rounds on the routed database
# ----------------------------------------------------------------------------

set -euo pipefail

flow_dir=${FLOW_DIR:-build/flow}
openroad="openroad -no_init -exit"

# The report is started empty, not removed: a session's summary is the tail
# that it added, and with pipefail a missing file stopped a clean build after
# its first extraction (run rel-01).
: > "$flow_dir/eco.rpt"

# ============================================================================
# Sign-off parasitics of a database
# ============================================================================

# The sign-off command extracts the database as its timing check will, slow
# with maximum and fast with minimum RC, and the repair reads those files.
# A session or extraction whose inputs' content is unchanged since it last
# ran is not run again, so that a stopped stage resumes where it stopped.
inputs_key() {
  local file
  { for file in flow/eco.tcl flow/macro_diodes.tcl flow/setup.tcl sdc/*.sdc "$@"; do
      if [ -f "$file" ]; then
        sha256sum "$file" | awk '{print $1}'
      fi
    done
    echo "${ECO_MODE:-} $*"; } | sha256sum | awk '{print $1}'
}

parasitics() {
  local database=$1 name=$2
  local work=$flow_dir/eco_$name
  local key
  key=$(inputs_key "$database")
  if [ -f "$work/inputs.key" ] && [ "$(cat "$work/inputs.key")" = "$key" ] && \
     [ -s "$work/signoff/parasitics/slow_1p08V_125C.spef" ]; then
    echo "$work/signoff/parasitics"
    return 0
  fi
  rm -rf "$work"
  mkdir -p "$work/in"
  ln -s "$(realpath "$database")" "$work/in/final.odb"
  ln -s "$(realpath "$flow_dir/synth.v")" "$work/in/synth.v"
  if ! signoff run signoff/amf_chip.toml --only parasitics -D flow="$work/in" --out "$work/signoff" -j 4 \
       > "$work/signoff.log" 2>&1; then
    echo "eco: sign-off parasitics of $database failed, see $work/signoff.log" >&2
    return 1
  fi
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    if [ ! -s "$work/signoff/parasitics/$corner.spef" ]; then
      echo "eco: no $corner parasitics for $database" >&2
      return 1
    fi
  done
  echo "$key" > "$work/inputs.key"
  echo "$work/signoff/parasitics"
}

session() {
  local step=$1 input=$2 output=$3 spef=${4:-}
  local key lines
  key=$(inputs_key "$input" ${spef:+"$spef"/slow_1p08V_125C.spef "$spef"/fast_1p32V_m40C.spef} "$step")
  if [ "$step" != report ] && [ -s "$output" ] && [ -f "$output.key" ] && [ "$(cat "$output.key")" = "$key" ]; then
    echo "eco: $step session on $input is current"
    cat "$output.summary" >> "$flow_dir/eco.rpt"
    return 0
  fi
  lines=$(cat "$flow_dir/eco.rpt" 2>/dev/null | wc -l)
  ECO_STEP=$step ECO_IN=$input ECO_OUT=$output ECO_PARASITICS=$spef \
    $openroad flow/eco.tcl 2>&1 | tee -a "$flow_dir/eco.log"
  if [ "$step" != report ] && [ ! -s "$output" ]; then
    echo "eco: $step session wrote no $output" >&2
    exit 1
  fi
  if [ "$step" != report ]; then
    tail -n +$((lines + 1)) "$flow_dir/eco.rpt" > "$output.summary"
    echo "$key" > "$output.key"
  fi
}

: > "$flow_dir/eco.log"

# ============================================================================
# Clock fanout
# ============================================================================

spef=$(parasitics "$flow_dir/route.odb" clock)
session clock "$flow_dir/route.odb" "$flow_dir/eco_clock.odb" "$spef"
database=$flow_dir/eco_clock.odb

# ============================================================================
# Rounds
# ============================================================================

# A round repairs the functional mode, then shift hold on the scan paths,
# each on the round's sign-off parasitics. The rounds stop once neither
# session finds anything to repair, after three at most. A fourth round was
# built and then dropped for open nets in runs eco-08 and rel-02 and in the
# rebuild of release 1.0, about 33 minutes each time, and the closure stage
# repairs what remains.
for round in 1 2 3; do
  # A round whose routing left an open net fails its successor's extraction,
  # and its result is dropped (run eco-07: two solver nets open after round 4).
  if ! spef=$(parasitics "$database" round$round); then
    if [ "$round" = 1 ]; then
      exit 1
    fi
    echo "eco: the result of round $((round - 1)) is dropped"
    database=$previous
    break
  fi
  previous=$database
  session func  "$database" "$flow_dir/eco_round${round}_func.odb" "$spef"
  session shift "$flow_dir/eco_round${round}_func.odb" "$flow_dir/eco_round$round.odb" "$spef"
  database=$flow_dir/eco_round$round.odb
  if [ "$(cat "$flow_dir/eco_round${round}_func.odb.status")" = 1 ] && \
     [ "$(cat "$flow_dir/eco_round$round.odb.status")" = 1 ]; then
    echo "eco: round $round found nothing to repair"
    break
  fi
done

# ============================================================================
# Antennas and final figures
# ============================================================================

session antenna "$database" "$flow_dir/eco.odb"

spef=$(parasitics "$flow_dir/eco.odb" final)
for mode in func shift mbist; do
  ECO_MODE=$mode session report "$flow_dir/eco.odb" "" "$spef"
done
cat "$flow_dir/eco.rpt"
