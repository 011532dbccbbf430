FLOW_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
export PROJECT_ROOT

THREADS     ?= 8
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
BUILD_DIR   ?= $(PROJECT_ROOT)/build
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

# Each stage depends on a stamp that holds the checksum of its own inputs and
# changes only with their content (scripts/stamp.sh), so a checkout laid anew
# over a finished build leaves the build as it is.
STAMP_DIR = $(BUILD_DIR)/stamps
inputs    = $(shell PROJECT_ROOT=$(PROJECT_ROOT) $(PROJECT_ROOT)/scripts/stamp.sh $(STAMP_DIR)/$(1) $(2))

# design files, listed in design.json relative to the project root
DESIGN_TOP   = $(shell jq -r .top $(DESIGN_JSON))
DESIGN_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(DESIGN_JSON)))

# synthesis
SYNTH_DIR     = $(BUILD_DIR)/synth
SYNTH_RESULTS = $(SYNTH_DIR)/results/asap7/eufaula_doa/base
SYNTH_OUTPUT  = $(SYNTH_RESULTS)/1_2_yosys.v
SYNTH_NETLIST = $(BUILD_DIR)/flow/1_synth.v
CONSTRAINTS   = $(wildcard $(FLOW_DIR)/constraints/*.sdc)

# The platform's config.mk sets DONT_USE_CELLS itself, so the list is given
# on the command line, where it wins. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
	WORK_HOME=$(SYNTH_DIR) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(DESIGN_FILES)" DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place ci-flow check-floorplan layout-image

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call inputs,1_synth,$(DESIGN_JSON) $(DESIGN_FILES) $(FLOW_DIR)/config.mk $(CONSTRAINTS))
	@test "$(DESIGN_TOP)" = eufaula_doa || { echo "design.json: top is '$(DESIGN_TOP)', not eufaula_doa"; exit 1; }
	$(ORFS) clean_synth
	$(ORFS) $(SYNTH_OUTPUT)
	@mkdir -p $(dir $@)
	cp $(SYNTH_OUTPUT) $@

# own stages, one database each
STAGE_DIR = $(BUILD_DIR)/flow
STAGE_LOG = $(STAGE_DIR)/logs
OPENROAD  = openroad -no_init -no_splash -exit -threads $(THREADS)

STAGE_ENV = env FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) \
	SYNTH_NETLIST=$(SYNTH_NETLIST) STAGE_DIR=$(STAGE_DIR) THREADS=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"

# $(call stage,script,log): run one stage script and keep its log
define stage
	@mkdir -p $(STAGE_LOG)
	cd $(PROJECT_ROOT) && $(STAGE_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/$(1) 2>&1 | tee $(STAGE_LOG)/$(2).log; \
	test $${PIPESTATUS[0]} -eq 0
endef
SHELL = /bin/bash

COMMON = $(FLOW_DIR)/scripts/common.tcl $(FLOW_DIR)/scripts/settings.tcl $(CONSTRAINTS)

$(STAGE_DIR)/2_1_floorplan.odb: $(SYNTH_NETLIST) $(call inputs,2_1_floorplan,$(FLOW_DIR)/scripts/floorplan.tcl $(COMMON))
	$(call stage,floorplan.tcl,2_1_floorplan)

$(STAGE_DIR)/2_2_scan_swap.odb: $(STAGE_DIR)/2_1_floorplan.odb $(call inputs,2_2_scan_swap,$(FLOW_DIR)/scripts/scan_swap.tcl $(COMMON))
	$(call stage,scan_swap.tcl,2_2_scan_swap)

$(STAGE_DIR)/2_3_pins.odb: $(STAGE_DIR)/2_2_scan_swap.odb $(call inputs,2_3_pins,$(FLOW_DIR)/scripts/pins.tcl $(COMMON))
	$(call stage,pins.tcl,2_3_pins)

$(STAGE_DIR)/2_4_taps.odb: $(STAGE_DIR)/2_3_pins.odb $(call inputs,2_4_taps,$(FLOW_DIR)/scripts/taps.tcl $(COMMON))
	$(call stage,taps.tcl,2_4_taps)

$(STAGE_DIR)/2_floorplan.odb: $(STAGE_DIR)/2_4_taps.odb $(call inputs,2_5_power_grid,$(FLOW_DIR)/scripts/power_grid.tcl $(COMMON))
	$(call stage,power_grid.tcl,2_5_power_grid)

$(STAGE_DIR)/3_1_slices.odb: $(STAGE_DIR)/2_floorplan.odb $(call inputs,3_1_slices,$(FLOW_DIR)/scripts/slices.tcl $(COMMON))
	$(call stage,slices.tcl,3_1_slices)

$(STAGE_DIR)/3_2_global_place.odb: $(STAGE_DIR)/3_1_slices.odb $(call inputs,3_2_global_place,$(FLOW_DIR)/scripts/global_place.tcl $(FLOW_DIR)/scripts/units.tcl $(COMMON))
	$(call stage,global_place.tcl,3_2_global_place)

$(STAGE_DIR)/3_3_scan_stitch.odb: $(STAGE_DIR)/3_2_global_place.odb $(call inputs,3_3_scan_stitch,$(FLOW_DIR)/scripts/scan_stitch.tcl $(COMMON))
	$(call stage,scan_stitch.tcl,3_3_scan_stitch)

$(STAGE_DIR)/3_4_repair.odb: $(STAGE_DIR)/3_3_scan_stitch.odb $(call inputs,3_4_repair,$(FLOW_DIR)/scripts/repair.tcl $(COMMON))
	$(call stage,repair.tcl,3_4_repair)

$(STAGE_DIR)/3_place.odb: $(STAGE_DIR)/3_4_repair.odb $(call inputs,3_5_detail_place,$(FLOW_DIR)/scripts/detail_place.tcl $(COMMON))
	$(call stage,detail_place.tcl,3_5_detail_place)

floorplan: $(STAGE_DIR)/2_floorplan.odb

place: $(STAGE_DIR)/3_place.odb

check-floorplan: $(STAGE_DIR)/3_place.odb
	cd $(PROJECT_ROOT) && $(STAGE_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# CI: synthesis to the stitched global placement, which stops on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# unconnected supply pin
EARLY_DB ?= $(STAGE_DIR)/3_place.odb

ci-flow: $(STAGE_DIR)/3_3_scan_stitch.odb
	@mkdir -p $(STAGE_LOG)
	for mode in func shift; do \
	  cd $(PROJECT_ROOT) && $(STAGE_ENV) MODE=$$mode $(OPENROAD) $(FLOW_DIR)/scripts/ci_checks.tcl 2>&1 | tee $(STAGE_LOG)/ci_checks_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# layout picture of the placed database
layout-image: $(STAGE_DIR)/3_place.png

$(STAGE_DIR)/3_place.png: $(STAGE_DIR)/3_place.odb $(call inputs,3_place_image,$(FLOW_DIR)/scripts/layout_image.tcl)
	cd $(PROJECT_ROOT) && $(STAGE_ENV) IMAGE=$@ $(OPENROAD) $(FLOW_DIR)/scripts/layout_image.tcl
