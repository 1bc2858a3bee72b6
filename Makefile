# ----------------------------------------------------------------------------
# Makefile  Build stages, checks and sign-off of amf_chip
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME   ?= /opt/orfs/flow

# The level built: amf_chip, the released two-lane chip (its metal-only ECO
# has targets of its own below), or amf_chip4, the four-lane derivative, which
# builds side by side in its own folder (make LEVEL=amf_chip4 gds).
LEVEL ?= amf_chip
ifeq ($(LEVEL),amf_chip)
FLOW_DIR    ?= build/flow
SIGNOFF_DIR ?= build/signoff
CONFIG      := signoff/amf_chip.toml
else ifeq ($(LEVEL),amf_chip4)
# The base's FLOW_DIR reaches a sub-make through the environment, so only a
# folder given on the command line replaces the derivative's own.
ifneq ($(origin FLOW_DIR),command line)
FLOW_DIR    := build/amf_chip4/flow
endif
ifneq ($(origin SIGNOFF_DIR),command line)
SIGNOFF_DIR := build/amf_chip4/signoff
endif
CONFIG      := signoff/amf_chip4.toml
# The derivative is a full-layer change built from the ECO's RTL at four
# lanes, so the sticky overflow bit is ordinary logic. Its RTL copy is its
# own, so that it never races the ECO's.
LEVEL_RTL     := $(FLOW_DIR)/rtl
LEVEL_DEFINES := -DAMF_STICKY_OVERFLOW -DAMF_LANES=4
LEVEL_PATCH   := eco/sticky_overflow.patch
# Outline from the measured area (not frozen yet) with release 1.1's growth
export OUTLINE_FROZEN := 0
export OUTLINE_GROWTH := 1.39
# First pass: no ECO or closing rounds. The touch-up still moves the inferred
# clock gates' test enables to scan_en, without which test mode fails in the
# final netlist (run c4-signoff-01, gatesim test=testmode), and repairs slew
# and capacitance on the sign-off parasitics of the routed database.
export TOUCHUP_FROM := route
FINISH_FROM := touchup
else
$(error LEVEL is amf_chip or amf_chip4)
endif
FINISH_FROM ?= closure
export FINISH_FROM
# After the closing rounds the finish reads the clock slew stage, which
# follows the vid_clk divider's delay stage; in a first pass it reads
# FINISH_FROM itself.
FINISH_INPUT := $(if $(filter closure,$(FINISH_FROM)),clkslew,$(FINISH_FROM))
export FINISH_INPUT
THREADS     ?= 4
# The sign-off command's own jobs for each of the two levels run side by side
SIGNOFF_JOBS ?= 6
# --record or --release for the sign-off targets
SIGNOFF_ARGS ?=

RTL       := $(sort $(wildcard rtl/*.v))
SDC       := sdc/func.sdc sdc/shift.sdc sdc/mbist.sdc sdc/common.sdc
# The stages read the functional constraints only.
FLOW_SDC  := sdc/func.sdc sdc/common.sdc
ORFS_WORK := $(abspath $(FLOW_DIR))/orfs
ORFS_NET  := $(ORFS_WORK)/results/ihp-sg13g2/amf_chip/base/1_2_yosys.v
OPENROAD  := openroad -no_init -exit
PICTURE   := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

export FLOW_DIR FLOW_HOME

.PHONY: all test function synth floorplan pdn global place cts grt route eco touchup closure vidclk clkslew finish gds \
        picture check-floorplan check-layout early vectors model-selftest accuracy signoff handoff drop-maps \
        unit unit-frontend unit-solver unit-conv2 unit-conv3 unit-conv4 clean-flow FORCE \
        eco-rtl eco-bench eco-model-selftest level-bench chip4-ci chip4-model-selftest place-picture lane-paths level-signoff \
        duty-sync-probe antenna-probe

all: place

# ============================================================================
# Stage inputs by content
# ============================================================================

# A stage reruns when the content of its inputs changes, not their dates, so
# a fresh checkout over a kept build folder redoes nothing that is current.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Wall time of each stage, appended to stage_times.txt beside its result
define stage_begin
	@mkdir -p $(@D) && date +%s > $@.began
endef
define stage_end
	@printf '%-16s %6d s\n' $(@F) $$(( $$(date +%s) - $$(cat $@.began) )) >> $(@D)/stage_times.txt
endef

# The level's own settings, as files whose content the stages depend on: the
# outline for the floorplan, and the databases that the touch-up and the
# finish start from
define settings
	@mkdir -p $(@D)
	@printf '$(1)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef
$(FLOW_DIR)/outline.txt: FORCE
	$(call settings,LEVEL=$(LEVEL)\nOUTLINE_FROZEN=$(OUTLINE_FROZEN)\nOUTLINE_GROWTH=$(OUTLINE_GROWTH)\n)
$(FLOW_DIR)/passes.txt: FORCE
	$(call settings,TOUCHUP_FROM=$(or $(TOUCHUP_FROM),eco)\nFINISH_FROM=$(FINISH_FROM)\n)

$(FLOW_DIR)/synth.sum:     $(RTL) $(LEVEL_PATCH) flow/config.mk flow/synth.tcl FORCE
	$(stamp)
$(FLOW_DIR)/floorplan.sum: $(FLOW_DIR)/outline.txt flow/floorplan.tcl flow/scan_replace.tcl flow/setup.tcl $(FLOW_SDC) FORCE
	$(stamp)
$(FLOW_DIR)/pdn.sum:       flow/pdn.tcl flow/setup.tcl FORCE
	$(stamp)
$(FLOW_DIR)/global.sum:    flow/place_global.tcl flow/scan_stitch.tcl flow/setup.tcl $(FLOW_SDC) FORCE
	$(stamp)
$(FLOW_DIR)/place.sum:     flow/place.tcl flow/macro_diodes.tcl flow/setup.tcl $(FLOW_SDC) FORCE
	$(stamp)
$(FLOW_DIR)/cts.sum:       flow/cts.tcl flow/spares.tcl flow/setup.tcl $(FLOW_SDC) FORCE
	$(stamp)
$(FLOW_DIR)/grt.sum:       flow/route.tcl flow/decap.tcl flow/macro_diodes.tcl flow/setup.tcl $(FLOW_SDC) FORCE
	$(stamp)
$(FLOW_DIR)/route.sum:     flow/route.tcl flow/setup.tcl FORCE
	$(stamp)
$(FLOW_DIR)/eco.sum:       flow/eco.sh flow/eco.tcl flow/macro_diodes.tcl flow/setup.tcl $(SDC) FORCE
	$(stamp)
$(FLOW_DIR)/touchup.sum:   $(FLOW_DIR)/passes.txt flow/touchup.tcl flow/macro_diodes.tcl flow/setup.tcl $(FLOW_SDC) FORCE
	$(stamp)
$(FLOW_DIR)/closure.sum:   flow/closure.sh flow/closure.tcl flow/eco.tcl flow/macro_diodes.tcl flow/setup.tcl $(SDC) FORCE
	$(stamp)
$(FLOW_DIR)/vidclk.sum:    flow/vidclk.sh flow/vidclk.tcl flow/setup.tcl sdc/shift.sdc sdc/common.sdc FORCE
	$(stamp)
$(FLOW_DIR)/clkslew.sum:   flow/clock_slew.sh flow/clock_slew.tcl sdc/func.sdc sdc/common.sdc FORCE
	$(stamp)
$(FLOW_DIR)/finish.sum:    $(FLOW_DIR)/passes.txt flow/finish.tcl flow/setup.tcl FORCE
	$(stamp)
$(FLOW_DIR)/gds.sum:       flow/gds.py FORCE
	$(stamp)

# ============================================================================
# Synthesis (ORFS)
# ============================================================================

synth: $(FLOW_DIR)/synth.v

# A level with its own RTL copy synthesizes the patched copy with its defines.
SYNTH_FILES   := $(if $(LEVEL_RTL),$(addprefix $(abspath $(LEVEL_RTL))/,$(notdir $(RTL))),$(abspath $(RTL)))
SYNTH_DEFINES := $(if $(LEVEL_DEFINES),VERILOG_DEFINES="$(LEVEL_DEFINES)")

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.sum
	$(stage_begin)
	$(if $(LEVEL_RTL),$(call patched_rtl,$(LEVEL_RTL),$(LEVEL_PATCH)))
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	  VERILOG_FILES="$(SYNTH_FILES)" $(SYNTH_DEFINES) clean_synth
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	  VERILOG_FILES="$(SYNTH_FILES)" $(SYNTH_DEFINES) $(ORFS_NET)
	cp $(ORFS_WORK)/reports/ihp-sg13g2/amf_chip/base/synth_stat.txt $(FLOW_DIR)/synth_stat.txt
	cp $(ORFS_NET) $@
	$(stage_end)

# ============================================================================
# Own OpenROAD stages
# ============================================================================

floorplan: $(FLOW_DIR)/floorplan.odb
pdn:       $(FLOW_DIR)/pdn.odb
global:    $(FLOW_DIR)/global.odb
place:     $(FLOW_DIR)/place.odb
cts:       $(FLOW_DIR)/cts.odb
grt:       $(FLOW_DIR)/grt.odb
route:     $(FLOW_DIR)/route.odb
eco:       $(FLOW_DIR)/eco.odb
touchup:   $(FLOW_DIR)/touchup.odb
closure:   $(FLOW_DIR)/closure.odb
vidclk:    $(FLOW_DIR)/vidclk.odb
clkslew:   $(FLOW_DIR)/clkslew.odb
finish:    $(FLOW_DIR)/final.odb
gds:       $(FLOW_DIR)/final.gds

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v $(FLOW_DIR)/floorplan.sum
	$(stage_begin)
	NETLIST=$(FLOW_DIR)/synth.v $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log
	STAGE_DB=$@ STAGE_PNG=$(abspath $(@:.odb=.png)) $(PICTURE) > /dev/null 2>&1
	$(stage_end)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/pdn.sum
	$(stage_begin)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/pdn.log
	@! grep -q "^\[ERROR" $(FLOW_DIR)/pdn.log
	$(stage_end)

$(FLOW_DIR)/global.odb: $(FLOW_DIR)/pdn.odb $(FLOW_DIR)/global.sum
	$(stage_begin)
	$(OPENROAD) flow/place_global.tcl 2>&1 | tee $(FLOW_DIR)/global.log
	@test -s $@ -a $@ -nt $(FLOW_DIR)/pdn.odb
	STAGE_DB=$@ STAGE_PNG=$(abspath $(@:.odb=.png)) $(PICTURE) > /dev/null 2>&1
	$(stage_end)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/global.odb $(FLOW_DIR)/place.sum
	$(stage_begin)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/place.log
	@test -s $@ -a $@ -nt $(FLOW_DIR)/global.odb
	STAGE_DB=$@ STAGE_PNG=$(abspath $(@:.odb=.png)) $(PICTURE) > /dev/null 2>&1
	$(stage_end)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb $(FLOW_DIR)/cts.sum
	$(stage_begin)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/cts.log
	@test -s $@ -a $@ -nt $(FLOW_DIR)/place.odb
	$(stage_end)

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/cts.odb $(FLOW_DIR)/grt.sum
	$(stage_begin)
	ROUTE_STAGE=global $(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/grt.log
	@test -s $@ -a $@ -nt $(FLOW_DIR)/cts.odb
	$(stage_end)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/grt.odb $(FLOW_DIR)/route.sum
	$(stage_begin)
	ROUTE_STAGE=detailed $(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/route.log
	@test -s $@ -a $@ -nt $(FLOW_DIR)/grt.odb
	$(stage_end)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb $(FLOW_DIR)/eco.sum
	$(stage_begin)
	flow/eco.sh
	@test -s $@ -a $@ -nt $(FLOW_DIR)/route.odb
	$(stage_end)

TOUCHUP_INPUT      := $(FLOW_DIR)/$(or $(TOUCHUP_FROM),eco).odb
TOUCHUP_PARASITICS := $(if $(TOUCHUP_FROM),$(FLOW_DIR)/route_parasitics/signoff/parasitics,$(FLOW_DIR)/eco_final/signoff/parasitics)

# Sign-off parasitics of the routed database, for a touch-up without ECO rounds
$(FLOW_DIR)/route_parasitics/signoff/parasitics/slow_1p08V_125C.spef: $(FLOW_DIR)/route.odb
	rm -rf $(FLOW_DIR)/route_parasitics
	mkdir -p $(FLOW_DIR)/route_parasitics/in
	ln -s $(abspath $(FLOW_DIR)/route.odb) $(FLOW_DIR)/route_parasitics/in/final.odb
	ln -s $(abspath $(FLOW_DIR)/synth.v) $(FLOW_DIR)/route_parasitics/in/synth.v
	signoff run $(CONFIG) --only parasitics -D flow=$(FLOW_DIR)/route_parasitics/in \
	  --out $(FLOW_DIR)/route_parasitics/signoff -j $(THREADS) > $(FLOW_DIR)/route_parasitics/signoff.log 2>&1
	test -s $(FLOW_DIR)/route_parasitics/signoff/parasitics/fast_1p32V_m40C.spef

$(FLOW_DIR)/touchup.odb: $(TOUCHUP_INPUT) $(FLOW_DIR)/touchup.sum \
                         $(if $(TOUCHUP_FROM),$(TOUCHUP_PARASITICS)/slow_1p08V_125C.spef)
	$(stage_begin)
	TOUCHUP_PARASITICS=$(TOUCHUP_PARASITICS) $(OPENROAD) flow/touchup.tcl 2>&1 | tee $(FLOW_DIR)/touchup.log
	@test -s $@ -a $@ -nt $(TOUCHUP_INPUT)
	$(stage_end)

$(FLOW_DIR)/closure.odb: $(FLOW_DIR)/touchup.odb $(FLOW_DIR)/closure.sum
	$(stage_begin)
	flow/closure.sh
	@test -s $@ -a $@ -nt $(FLOW_DIR)/touchup.odb
	$(stage_end)

# The vid_clk divider's clock delay for the shift port skew, on the closed
# database
$(FLOW_DIR)/vidclk.odb: $(FLOW_DIR)/closure.odb $(FLOW_DIR)/vidclk.sum
	$(stage_begin)
	flow/vidclk.sh
	@test -s $@ -a $@ -nt $(FLOW_DIR)/closure.odb
	$(stage_end)

# Clock slew at the register clock pins, on the delayed database
$(FLOW_DIR)/clkslew.odb: $(FLOW_DIR)/vidclk.odb $(FLOW_DIR)/clkslew.sum
	$(stage_begin)
	flow/clock_slew.sh
	@test -s $@ -a $@ -nt $(FLOW_DIR)/vidclk.odb
	$(stage_end)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/$(FINISH_INPUT).odb $(FLOW_DIR)/finish.sum
	$(stage_begin)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/finish.log
	@test -s $@ -a $@ -nt $(FLOW_DIR)/$(FINISH_INPUT).odb
	$(stage_end)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/gds.sum
	$(stage_begin)
	KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 \
	  klayout -n sg13g2 -zz -r flow/gds.py 2>&1 | tee $(FLOW_DIR)/gds.log
	$(stage_end)

# The README's pictures, reduced from the placement and routed pictures
picture: place-picture $(FLOW_DIR)/final.odb
	STAGE_DB=$(FLOW_DIR)/final.odb STAGE_PNG=$(abspath $(FLOW_DIR)/final.png) STAGE_ROUTES=1 $(PICTURE) > /dev/null 2>&1
	convert $(FLOW_DIR)/final.png -resize 760x -colors 64 \
	  -set comment "generated by flow/picture.tcl from $(FLOW_DIR)/final.odb (make LEVEL=$(LEVEL) picture)" \
	  PNG8:flow/$(LEVEL)_routed.png

place-picture: $(FLOW_DIR)/place.odb
	convert $(FLOW_DIR)/place.png -resize 760x -colors 64 \
	  -set comment "generated by flow/picture.tcl from $(FLOW_DIR)/place.odb (make LEVEL=$(LEVEL) place-picture)" \
	  PNG8:flow/$(LEVEL)_place.png

# Worst setup paths of the lane datapath on a placed or later database
lane-paths: $(FLOW_DIR)/place.odb
	PATHS_DB=$(FLOW_DIR)/$(or $(PATHS_STAGE),place).odb PATHS_RPT=$(FLOW_DIR)/lane_paths.rpt \
	  $(OPENROAD) flow/lane_paths.tcl

# Static drop maps of the last sign-off run, beside their generator
drop-maps:
	python3 scripts/drop_map.py $(SIGNOFF_DIR)/amf_chip $(FLOW_DIR)/final.def scripts

# ============================================================================
# Checks
# ============================================================================

# Floorplan and scan targets on the globally placed database (CI) or a later one
CHECK_DB ?= $(FLOW_DIR)/global.odb
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# Decap, spare cells, keep-out, clock skew and insertion on a later database
check-layout: $(FLOW_DIR)/final.odb
	CHECK_DB=$(FLOW_DIR)/final.odb $(OPENROAD) scripts/check_layout.tcl

# The duty and synchronizer check must fail on constraints that time clk at
# 50% only and false-path the synchronizers' second stages, and find neither
# fault in the project's constraints: on the globally placed database with
# placement estimates (CI), or on the final one (PROBE_STAGE=final)
PROBE_STAGE ?= global
duty-sync-probe: $(FLOW_DIR)/$(PROBE_STAGE).odb
	tests/cases/duty_sync_probe.sh $(FLOW_DIR)/$(PROBE_STAGE).odb \
	  $(if $(filter final,$(PROBE_STAGE)),$(FLOW_DIR)/final.spef,placement) $(SIGNOFF_DIR)/duty_sync_probe

# The strict antenna check must flag a bare gate and one whose only
# diffusion is joined over Metal2, and pass one with a diode
antenna-probe:
	tests/cases/antenna_strict_probe.sh $(SIGNOFF_DIR)/antenna_probe

# Constraints and taps of every mode before routing
early: $(FLOW_DIR)/global.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/global.odb -j $(THREADS) --out $(SIGNOFF_DIR)/early

# Bench, coverage and mutants on the RTL
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_DIR)/function

model-selftest:
	python3 -m model.amf_model --selftest

# Solver taps against a double-precision solve, by loading and replica
accuracy:
	python3 -m model.accuracy

# Cases of each lane count, each from its design file's define
vectors:
	python3 tests/cases/generate.py
	python3 tests/cases/generate.py --design designs/amf_chip4.json
	python3 tests/cases/units.py

# ============================================================================
# Unit testbenches
# ============================================================================

PDK_ROOT   ?= /opt/pdk
UNIT_DIR   ?= build/units
UNIT_CASES ?= tests/cases
UNIT_LIB   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_SIM   := verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
              --timescale 1ns/1ps
UNIT_KIT   := $(UNIT_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(UNIT_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(UNIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

FRONTEND_SRC := rtl/adc_capture.v rtl/sync_2ff.v rtl/cdc_fifo.v rtl/ddc.v
SOLVER_SRC   := rtl/solver.v rtl/solver_mac.v rtl/solver_round.v rtl/reciprocal.v rtl/clock_gate.v \
                rtl/sram_256x64.v $(UNIT_KIT) \
                $(UNIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
CONV_SRC     := rtl/conv_array.v rtl/conv_lane.v rtl/magnitude.v rtl/clock_gate.v \
                rtl/sram_512x32.v rtl/sram_64x64.v $(UNIT_KIT) \
                $(UNIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(UNIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

# Build and run one bench: run name, top, sources, parameters. A run passes
# on its UNIT PASS line with no error line before it.
define unit_bench
	mkdir -p $(UNIT_DIR)
	$(UNIT_SIM) --top-module $(2) $(4) --Mdir $(UNIT_DIR)/$(1) -o $(1) tests/units/$(2).sv $(3) \
	  > $(UNIT_DIR)/$(1).build.log 2>&1 || { tail -20 $(UNIT_DIR)/$(1).build.log; exit 1; }
	$(UNIT_DIR)/$(1)/$(1) +cases=$(UNIT_CASES) 2>&1 | tee $(UNIT_DIR)/$(1).log
	! grep -q "ERROR\|%Error" $(UNIT_DIR)/$(1).log
	grep -q "^UNIT PASS" $(UNIT_DIR)/$(1).log
endef

# Front end, solver and convolution array, each word against the unit models
unit: unit-frontend unit-solver unit-conv2 unit-conv3 unit-conv4

unit-frontend:
	$(call unit_bench,frontend,frontend_tb,$(FRONTEND_SRC),)

unit-solver:
	$(call unit_bench,solver,solver_tb,$(SOLVER_SRC),)

unit-conv2 unit-conv3 unit-conv4: unit-conv%:
	$(call unit_bench,conv$*,conv_tb,$(CONV_SRC),-GLANES=$*)

# ============================================================================
# Sticky overflow variant
# ============================================================================

ECO_RTL    := build/eco/rtl
ECO_CONFIG := signoff/amf_chip-eco.toml

# The variant's RTL is the frozen RTL with the change applied to a copy. Fuzz 0
# stops the build when the patch no longer fits the frozen files exactly.
define patched_rtl
	rm -rf $(1)
	mkdir -p $(1)
	cp rtl/*.v $(1)/
	patch -s -p2 --fuzz=0 -d $(1) < $(2)
endef

eco-rtl:
	$(call patched_rtl,$(ECO_RTL),eco/sticky_overflow.patch)

eco-bench: eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_DIR)/eco-bench

eco-model-selftest:
	python3 -m model.amf_model --selftest --sticky-overflow

chip4-model-selftest:
	python3 -m model.amf_model --selftest --sticky-overflow --design designs/amf_chip4.json

# Lock, design and bench of the level
level-bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_DIR)/bench

# The derivative's bench, flow through global placement, floorplan check and
# early run, in its own folder
chip4-ci: eco-rtl chip4-model-selftest
	$(MAKE) LEVEL=amf_chip4 level-bench global check-floorplan early

# The README's test command
test: model-selftest unit function global check-floorplan early duty-sync-probe antenna-probe eco-model-selftest eco-bench chip4-ci

# ============================================================================
# Metal-only ECO
# ============================================================================

# The variant's RTL copy and design file already sit in build/eco.
ECO_DIR    := build/eco
ECO_ORFS   := $(abspath $(ECO_DIR))/orfs
ECO_NET    := $(ECO_ORFS)/results/ihp-sg13g2/amf_chip/base/1_2_yosys.v
PYTHON_EXE ?= python3
KLAYOUT    := KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz

export ECO_DIR

.PHONY: eco-synth eco-layout xor-frontend xor-probe eco-signoff

eco-synth:    $(ECO_DIR)/synth.v
eco-layout:   $(ECO_DIR)/final.gds $(ECO_DIR)/eco_nets.rpt
xor-frontend: $(ECO_DIR)/xor.rpt

$(ECO_DIR)/synth.sum:  $(RTL) eco/sticky_overflow.patch flow/config.mk flow/synth.tcl FORCE
	$(stamp)
$(ECO_DIR)/layout.sum: flow/eco_metal.tcl flow/setup.tcl FORCE
	$(stamp)
$(ECO_DIR)/gds.sum:    flow/eco_gds.py FORCE
	$(stamp)

# The patched copy goes through the base's ORFS synthesis unchanged.
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.sum
	$(stage_begin)
	$(MAKE) eco-rtl
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_ORFS) \
	  VERILOG_FILES="$(addprefix $(abspath $(ECO_RTL))/,$(notdir $(RTL)))" \
	  VERILOG_DEFINES="-DAMF_STICKY_OVERFLOW" clean_synth
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_ORFS) \
	  VERILOG_FILES="$(addprefix $(abspath $(ECO_RTL))/,$(notdir $(RTL)))" \
	  VERILOG_DEFINES="-DAMF_STICKY_OVERFLOW" $(ECO_NET)
	cp $(ECO_ORFS)/reports/ihp-sg13g2/amf_chip/base/synth_stat.txt $(ECO_DIR)/synth_stat.txt
	cp $(ECO_NET) $@
	$(stage_end)

$(ECO_DIR)/final.odb: $(FLOW_DIR)/final.odb $(ECO_DIR)/layout.sum
	$(stage_begin)
	$(OPENROAD) flow/eco_metal.tcl 2>&1 | tee $(ECO_DIR)/eco_metal.log
	@test -s $@ -a $@ -nt $(FLOW_DIR)/final.odb
	$(stage_end)

$(ECO_DIR)/eco_nets.rpt: $(ECO_DIR)/final.odb flow/eco_nets.py
	python3 flow/eco_nets.py $(FLOW_DIR)/final.def $(ECO_DIR)/final.def $@ > /dev/null

# The ECO GDS takes the seal ring and fill of the base GDS, so it needs both.
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(FLOW_DIR)/final.gds $(ECO_DIR)/gds.sum
	$(stage_begin)
	$(KLAYOUT) -r flow/eco_gds.py 2>&1 | tee $(ECO_DIR)/gds.log
	$(stage_end)

$(ECO_DIR)/xor.rpt: $(ECO_DIR)/final.gds $(FLOW_DIR)/final.gds scripts/xor_frontend.py
	$(stage_begin)
	$(PYTHON_EXE) scripts/xor_frontend.py $(FLOW_DIR)/final.gds $(ECO_DIR)/final.gds $@.new
	mv -f $@.new $@
	$(stage_end)

# The front-end XOR must fail on a copy of the ECO GDS with one cell moved
# by a site (exit code 1 and its FAIL line; 2 is a failure to read).
xor-probe: $(ECO_DIR)/final.gds $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) tests/cases/xor_probe_move.py $(ECO_DIR)/final.gds $(ECO_DIR)/probe.gds
	status=0; $(PYTHON_EXE) scripts/xor_frontend.py $(FLOW_DIR)/final.gds $(ECO_DIR)/probe.gds \
	  $(ECO_DIR)/probe_xor.rpt || status=$$?; \
	  test $$status -eq 1 && grep -q "^FAIL: " $(ECO_DIR)/probe_xor.rpt

eco-signoff: eco-synth eco-layout xor-frontend
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# ============================================================================
# Sign-off
# ============================================================================

# Both levels are signed off side by side while the project's own checks run
# on each final layout, also side by side. Every run and check goes to its
# end, the summary gives one line for each, and the target fails after it on
# any failure.
signoff: gds eco-synth eco-layout
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	  signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)/amf_chip.log 2>&1 & base=$$!; \
	  signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)/amf_chip-eco.log 2>&1 & eco=$$!; \
	  scripts/own_checks amf_chip > $(SIGNOFF_DIR)/own_amf_chip.log 2>&1 & own=$$!; \
	  scripts/own_checks amf_chip-eco > $(SIGNOFF_DIR)/own_amf_chip-eco.log 2>&1 & own_eco=$$!; \
	  for job in $$base $$eco $$own $$own_eco; do wait $$job || status=1; done; \
	  for level in amf_chip amf_chip-eco; do \
	    echo "== $$level"; \
	    grep -E "^ *(PASS|FAIL|SKIP|WAIVE)|^SIGNOFF" $(SIGNOFF_DIR)/$$level.log || echo "SIGNOFF FAIL $$level: no verdict"; \
	    cat $(SIGNOFF_DIR)/own/$$level/summary.txt 2>/dev/null || { echo "FAIL $$level own checks: no summary"; status=1; }; \
	  done; \
	  exit $$status

# One level alone, for the derivative: its sign-off run beside the project's
# own checks on its final layout, with the same summary as above
level-signoff: gds
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	  signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)/$(LEVEL).log 2>&1 & run=$$!; \
	  FLOW_DIR=$(FLOW_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) scripts/own_checks $(LEVEL) > $(SIGNOFF_DIR)/own_$(LEVEL).log 2>&1 || status=1; \
	  wait $$run || status=1; \
	  echo "== $(LEVEL)"; \
	  grep -E "^ *(PASS|FAIL|SKIP|WAIVE)|^SIGNOFF" $(SIGNOFF_DIR)/$(LEVEL).log || echo "SIGNOFF FAIL $(LEVEL): no verdict"; \
	  cat $(SIGNOFF_DIR)/own/$(LEVEL)/summary.txt 2>/dev/null || { echo "FAIL $(LEVEL) own checks: no summary"; status=1; }; \
	  exit $$status

# ============================================================================
# Hand-off views
# ============================================================================

ECO_DIR     ?= build/eco
HANDOFF_DIR ?= build/handoff

# The views are taken from the final layouts as they stand, so the target
# builds nothing and fails on a missing input.
handoff:
	FLOW_DIR=$(FLOW_DIR) ECO_DIR=$(ECO_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	  HANDOFF_DIR=$(HANDOFF_DIR) THREADS=$(THREADS) scripts/handoff

clean-flow:
	rm -rf $(FLOW_DIR)
