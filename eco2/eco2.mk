# ECO 2: s_axis_tready falls at the first edge that samples rst_n low, made
# in the metal layers of release 1.2

ECO2_DIR     = $(BUILD_DIR)/eco2
ECO2_SOURCE  = $(ECO2_DIR)/source
ECO2_PATCHES = $(PROJECT_ROOT)/eco2/reset_tready.patch $(PROJECT_ROOT)/eco2/bench.patch
ECO2_DESIGN  = $(PROJECT_ROOT)/eco2/design.json

# changed copy of release 1.1's RTL and bench
ECO2_STAMP   = $(ECO2_SOURCE)/.patched
ECO2_FILES   = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(ECO2_DESIGN)))

$(ECO2_STAMP): $(ECO_STAMP) $(call inputs,eco2_source,$(ECO2_PATCHES) $(ECO_PATCHES) $(DESIGN_FILES) $(wildcard $(PROJECT_ROOT)/tb/*.sv $(PROJECT_ROOT)/tb/models/*.sv))
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do patch -p1 -d $(ECO2_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco2-source: $(ECO2_STAMP)

# synthesis of the changed RTL, with the settings of release 1.0
ECO2_SYNTH_DIR     = $(ECO2_DIR)/synth
ECO2_SYNTH_OUTPUT  = $(ECO2_SYNTH_DIR)/results/asap7/eufaula_doa/base/1_2_yosys.v
ECO2_SYNTH_NETLIST = $(ECO2_DIR)/1_synth.v

ECO2_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
	WORK_HOME=$(ECO2_SYNTH_DIR) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(ECO2_FILES)" DONT_USE_CELLS="$(DONT_USE)"

$(ECO2_SYNTH_NETLIST): $(call inputs,eco2_synth,$(PROJECT_ROOT)/eco2/reset_tready.patch $(PROJECT_ROOT)/eco/detection_number.patch $(DESIGN_FILES) $(ECO2_DESIGN) $(FLOW_DIR)/config.mk $(CONSTRAINTS)) | $(ECO2_STAMP)
	$(ECO2_ORFS) clean_synth
	$(ECO2_ORFS) $(ECO2_SYNTH_OUTPUT)
	cp $(ECO2_SYNTH_OUTPUT) $@

eco2-synth: $(ECO2_SYNTH_NETLIST)

# function sign-off of the changed RTL
ECO2_CONFIG = signoff/eufaula_doa-eco2.toml

eco2-function: eco2-source
	signoff run $(ECO2_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-eco2-function

.PHONY: eco2-source eco2-synth eco2-function
