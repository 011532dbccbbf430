SIGNOFF_CONFIG ?= signoff/eufaula_doa.toml
SIGNOFF_OUT    ?= $(BUILD_DIR)/signoff-full
SIGNOFF_JOBS   ?= $(THREADS)
SIGNOFF_ARGS   ?=
PYTHON         ?= python3
PYTHON_EXE     ?= python3

.PHONY: cts route eco final gds grid-drc signoff final-image

# clock tree and post-tree repair
$(STAGE_DIR)/4_1_cts.odb: $(STAGE_DIR)/3_place.odb $(call inputs,4_1_cts,$(FLOW_DIR)/scripts/cts.tcl $(COMMON))
	$(call stage,cts.tcl,4_1_cts)

$(STAGE_DIR)/4_cts.odb: $(STAGE_DIR)/4_1_cts.odb $(call inputs,4_2_post_cts_repair,$(FLOW_DIR)/scripts/post_cts_repair.tcl $(COMMON))
	$(call stage,post_cts_repair.tcl,4_2_post_cts_repair)

cts: $(STAGE_DIR)/4_cts.odb

# Thread counts are pinned for each stage, since a stage repeats exactly
# only at the count that it ran with. Synthesis and every stage up to the
# second detailed route run on 14 threads, the later stages on THREADS. A
# target-specific count is passed on to every prerequisite that a target
# builds, so each stage names its own, as private.
ROUTE_THREADS = 14
FLOW_STAGES_14 = $(SYNTH_NETLIST) $(addprefix $(STAGE_DIR)/,2_1_floorplan.odb 2_2_scan_swap.odb 2_3_pins.odb \
	2_4_taps.odb 2_floorplan.odb 3_1_slices.odb 3_2_global_place.odb 3_3_scan_stitch.odb 3_4_repair.odb \
	3_place.odb 4_1_cts.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb 5_3_eco.odb 5_4_eco_route.odb)

$(FLOW_STAGES_14): private THREADS = $(ROUTE_THREADS)

# routing

$(STAGE_DIR)/5_1_grt.odb: $(STAGE_DIR)/4_cts.odb $(call inputs,5_1_global_route,$(FLOW_DIR)/scripts/global_route.tcl $(FLOW_DIR)/scripts/regfile_keepout.tcl $(COMMON))
	$(call stage,global_route.tcl,5_1_global_route)

$(STAGE_DIR)/5_2_route.odb: $(STAGE_DIR)/5_1_grt.odb $(call inputs,5_2_detail_route,$(FLOW_DIR)/scripts/route.tcl $(COMMON))
	$(call stage,route.tcl,5_2_detail_route)

route: $(STAGE_DIR)/5_2_route.odb

# repair on the extracted routed database, then routing again
$(STAGE_DIR)/5_3_eco.odb: $(STAGE_DIR)/5_2_route.odb $(call inputs,5_3_eco,$(FLOW_DIR)/scripts/eco.tcl $(COMMON))
	$(call stage,eco.tcl,5_3_eco)

$(STAGE_DIR)/5_4_eco_route.odb: $(STAGE_DIR)/5_3_eco.odb $(call inputs,5_4_eco_route,$(FLOW_DIR)/scripts/eco_route.tcl $(COMMON))
	$(call stage,eco_route.tcl,5_4_eco_route)

$(STAGE_DIR)/5_4_eco_route.spef: $(STAGE_DIR)/5_4_eco_route.odb $(call inputs,5_4_extract,$(FLOW_DIR)/scripts/extract.tcl $(COMMON))
	$(call stage,extract.tcl,5_4_extract)

# flavour swaps on the routed block: chosen in one session, applied to the
# routed database in another, which keeps every wire
$(STAGE_DIR)/5_5_eco_vt_swaps.txt: $(STAGE_DIR)/5_4_eco_route.odb $(STAGE_DIR)/5_4_eco_route.spef $(call inputs,5_5_eco_vt,$(FLOW_DIR)/scripts/eco_vt.tcl $(COMMON))
	$(call stage,eco_vt.tcl,5_5_eco_vt)

$(STAGE_DIR)/5_5_eco_vt.odb: $(STAGE_DIR)/5_5_eco_vt_swaps.txt $(call inputs,5_5_eco_vt_apply,$(FLOW_DIR)/scripts/eco_vt_apply.tcl $(COMMON))
	$(call stage,eco_vt_apply.tcl,5_5_eco_vt_apply)

eco: $(STAGE_DIR)/5_5_eco_vt.odb

# fill and final database
$(STAGE_DIR)/6_final.odb: $(STAGE_DIR)/5_5_eco_vt.odb $(call inputs,6_finish,$(FLOW_DIR)/scripts/finish.tcl $(COMMON))
	$(call stage,finish.tcl,6_finish)

# finish.tcl writes these beside the database. The recipe makes Make read
# their dates again, since without one it kept the old dates and left the GDS
# of an earlier database in place.
$(STAGE_DIR)/6_final.def $(STAGE_DIR)/6_final.v: $(STAGE_DIR)/6_final.odb
	@test -f $@

final: $(STAGE_DIR)/6_final.odb

# GDS
# KLayout finds the LEFs from the DEF's folder, so the technology file is
# written there. A technology file from elsewhere loses the signal vias with
# no more than a warning.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach memory,fakeram7_256x32 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(memory).lef)
STREAM_GDS   = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call klayout_tech,folder): the layer map, with LEF paths from the folder
define klayout_tech
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(1)
endef

# $(call stream_gds,folder,log): the folder's 6_final.def to 6_final.gds
define stream_gds
	cd $(1) && env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=eufaula_doa \
	  -rd in_def=$(1)/6_final.def -rd in_files="$(STREAM_GDS)" -rd seal_file="" \
	  -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(2); \
	test $${PIPESTATUS[0]} -eq 0
endef

$(STAGE_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(call klayout_tech,$(STAGE_DIR))

$(STAGE_DIR)/6_final.gds: $(STAGE_DIR)/6_final.def $(STAGE_DIR)/klayout.lyt
	@mkdir -p $(STAGE_LOG)
	$(call stream_gds,$(STAGE_DIR),$(STAGE_LOG)/6_gds.log)

gds: $(STAGE_DIR)/6_final.gds

# the power grid alone, streamed from the floorplan and given to the deck
$(STAGE_DIR)/2_grid.def: $(STAGE_DIR)/2_floorplan.odb $(call inputs,2_6_grid_layout,$(FLOW_DIR)/scripts/grid_layout.tcl)
	$(call stage,grid_layout.tcl,2_6_grid_layout)

$(STAGE_DIR)/2_grid.gds: $(STAGE_DIR)/2_grid.def $(STAGE_DIR)/klayout.lyt
	@mkdir -p $(STAGE_LOG)
	cd $(STAGE_DIR) && env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=eufaula_doa \
	  -rd in_def=$(STAGE_DIR)/2_grid.def -rd in_files="$(STREAM_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(STAGE_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(STAGE_LOG)/2_7_grid_gds.log; \
	test $${PIPESTATUS[0]} -eq 0

GRID_OUT ?= $(BUILD_DIR)/signoff-grid

grid-drc: $(STAGE_DIR)/2_grid.gds
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only drc \
	  -D layout_odb=$(STAGE_DIR)/2_grid.odb -D layout_gds=$(STAGE_DIR)/2_grid.gds --out $(GRID_OUT)

# sign-off and the project's own checks
# Every part runs before the verdict, so that one failure does not hide the
# others.
signoff: $(STAGE_DIR)/6_final.gds $(SYNTH_NETLIST)
	@failed=0; \
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed=1; \
	for check in fourstate clock-report vt-share utilization slice-check scan-shift; do \
	  $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/scripts/checks.mk FINAL_DB=$(STAGE_DIR)/6_final.odb \
	    STARTING_DB=$(STAGE_DIR)/2_floorplan.odb $$check || failed=1; \
	done; \
	test $$failed -eq 0

# picture of the final GDS, M2 to M7 and the memory outlines
final-image: $(STAGE_DIR)/6_final.png

$(STAGE_DIR)/6_final.png: $(STAGE_DIR)/6_final.gds $(call inputs,6_final_image,$(FLOW_DIR)/scripts/gds_image.py)
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/gds_image.py $< $@
