# ----------------------------------------------------------------------------
# amf_chip.toml  Sign-off configuration of the full chip
# ----------------------------------------------------------------------------

include = "signoff/amf_chip.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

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
