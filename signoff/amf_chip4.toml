# ----------------------------------------------------------------------------
# amf_chip4.toml  Sign-off of the four-lane derivative
# ----------------------------------------------------------------------------

include = "signoff/amf_chip4.limits.toml"
design  = "designs/amf_chip4.json"

# A flat chip of about 3.0 x 2.4 mm with twelve macros: the tools'
# time-outs are tripled, since a time-out fails a check.
patience = 3

# The derivative's own results folder; another may be given with -D flow=FOLDER.
[vars]
flow = "build/amf_chip4/flow"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/mbist.sdc"]

# ----------------------------------------------------------------------------
# Corners: kit corners with the pad library of each
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The bench's model adds one stuck bit under a plusarg, for the MBIST fail run.
[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# ----------------------------------------------------------------------------
# Scan added in the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "Scan flops, chains and lockup latches are added after synthesis, and the clock gates' test enables follow test_mode, so functional equivalence holds both test inputs low."

# ----------------------------------------------------------------------------
# Board load on the output pads
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_vid_clk/pad", "u_pad_vid_valid/pad", "u_pad_vid_data_*/pad", "u_pad_ring_do/pad"]
reason = "The 5 pF board load lies above the output pads' Liberty limit, though within their tables."

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["trig"]
reason = "Transmit trigger from the modulator, sampled on adc_clk by two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_cdc_fifo.wr_gray_q", "u_core.u_cdc_fifo.rd_gray_q"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_reg_ring.request_q", "u_core.u_reg_ring.ack_q"]
reason = "Toggle handshake of the ring update"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_cdc_fifo.storage_q"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_reg_ring.shadow_q", "u_core.u_reg_ring.snapshot_q"]
reason = "Ring configuration and status, held from their toggle until the other side has loaded them"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "Pad reset, asserted asynchronously and released by each domain's synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_reg_ring.config_q[27]"]
reason = "Datapath reset bit of the ring, which also resets the ADC domain: asserted asynchronously and released on adc_clk by that domain's reset synchronizer"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock domain to the next"

# ----------------------------------------------------------------------------
# Faults of the sticky overflow logic
# ----------------------------------------------------------------------------

# Without the pacing and the 4-tap clamp, the lanes overflow the video FIFO
# in taps4_7 (at four lanes every tap count from 4 to 7 does), and the bench
# reads bit 103 set, still set, then cleared. The fault's RTL is built as the
# ECO's, which the derivative's design file names.
[[fault]]
name  = "unpaced_lanes"
patch = "tests/cases/unpaced_lanes.patch"
build = "make eco-rtl"
fails = "bench:run/test=taps4_7*"
