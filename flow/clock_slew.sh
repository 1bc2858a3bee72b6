#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clock_slew.sh  Clock slew repair on the delayed database
#                (flow/clock_slew.tcl), on the sign-off command's parasitics
# ----------------------------------------------------------------------------

set -euo pipefail

flow_dir=${FLOW_DIR:-build/flow}
work=$flow_dir/clkslew
rm -rf "$work"
mkdir -p "$work/in"

# The sign-off command's typical parasitics of the input
ln -s "$(realpath "$flow_dir/vidclk.odb")" "$work/in/final.odb"
ln -s "$(realpath "$flow_dir/synth.v")" "$work/in/synth.v"
if ! signoff run signoff/amf_chip.toml --only parasitics -D flow="$work/in" --out "$work/signoff" -j 4 \
     > "$work/signoff.log" 2>&1; then
  echo "clock_slew: sign-off parasitics of $flow_dir/vidclk.odb failed, see $work/signoff.log" >&2
  exit 1
fi
spef=$work/signoff/parasitics/typ_1p20V_25C.spef
if [ ! -s "$spef" ]; then
  echo "clock_slew: no typical parasitics in $work/signoff/parasitics" >&2
  exit 1
fi

CLKSLEW_IN=$flow_dir/vidclk.odb CLKSLEW_OUT=$flow_dir/clkslew.odb CLKSLEW_PARASITICS=$spef \
  openroad -no_init -exit flow/clock_slew.tcl 2>&1 | tee "$work/clock_slew.log"
cat "$work/clock_slew.rpt"
