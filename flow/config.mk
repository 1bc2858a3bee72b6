# ----------------------------------------------------------------------------
# config.mk  ORFS settings for synthesis of amf_chip
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_1P_512x32_c2_bm_bist \
                RM_IHPSG13_1P_256x64_c2_bm_bist \
                RM_IHPSG13_1P_64x64_c2_bm_bist

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = amf_chip
export DESIGN_NICKNAME = amf_chip

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE      ?= $(PROJECT_ROOT)/sdc/func.sdc

# Read by the platform only to add the pad cells' LEF and Liberty. The pad
# ring itself is placed by flow/floorplan.tcl.
export FOOTPRINT_TCL = $(PLATFORM_DIR)/pad.tcl

# ============================================================================
# Macros
# ============================================================================

export ADDITIONAL_LEFS      = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS      = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_GDS       = $(foreach macro,$(SRAMS),$(SRAM_DIR)/gds/$(macro).gds)

# ============================================================================
# Synthesis
# ============================================================================

# ABC otherwise takes input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA \
                         sg13g2_IOPadOut30mA sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA \
                         sg13g2_IOPadTriOut30mA sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA \
                         sg13g2_IOPadInOut30mA sg13g2_IOPadVdd sg13g2_IOPadVss \
                         sg13g2_IOPadIOVdd sg13g2_IOPadIOVss

export SYNTH_HDL_FRONTEND    = slang
export SYNTH_SCRIPT          = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL    = 0
export ABC_AREA              = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export SYNTH_INSBUF          = 0

# Fine-grain clock gates from Yosys, on the kit's gate with test enable.
export CLOCK_GATE_CELL       = sg13g2_slgcp_1
export CLOCK_GATE_PORTS      = GATE:CLK:GCLK
export CLOCK_GATE_TEST_PIN   = SCE
export CLOCK_GATE_MIN_FLOPS  = 4

export NUM_CORES = 4
