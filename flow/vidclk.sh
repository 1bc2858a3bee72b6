#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# vidclk.sh  Delay in front of the vid_clk divider's clock on the closed
#            database (flow/vidclk.tcl), measured and inserted in two sessions
# ----------------------------------------------------------------------------

set -euo pipefail

flow_dir=${FLOW_DIR:-build/flow}
work=$flow_dir/vidclk
openroad="openroad -no_init -exit"
rm -rf "$work"
mkdir -p "$work"

export VIDCLK_IN=$flow_dir/closure.odb
export VIDCLK_STAGES=$work/stages.txt
VIDCLK_STEP=measure $openroad flow/vidclk.tcl 2>&1 | tee "$work/measure.log"
test -s "$VIDCLK_STAGES"
VIDCLK_STEP=insert VIDCLK_OUT=$flow_dir/vidclk.odb $openroad flow/vidclk.tcl 2>&1 | tee "$work/insert.log"
