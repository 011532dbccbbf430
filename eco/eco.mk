# ECO 1: the seven-bit detection number, made on the routed block of release 1.0

ECO_NAME     = eco1
ECO_DIR      = $(BUILD_DIR)/$(ECO_NAME)
ECO_SOURCE   = $(ECO_DIR)/source
ECO_PATCHES  = $(PROJECT_ROOT)/eco/detection_number.patch
ECO_DESIGN   = $(PROJECT_ROOT)/eco/design.json

# changed copy of the RTL and the bench
ECO_COPIED   = rtl tb
ECO_STAMP    = $(ECO_SOURCE)/.patched
ECO_FILES    = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(ECO_DESIGN)))

$(ECO_STAMP): $(ECO_PATCHES) $(DESIGN_FILES) $(wildcard $(PROJECT_ROOT)/tb/*.sv $(PROJECT_ROOT)/tb/models/*.sv)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(PROJECT_ROOT) && cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-source: $(ECO_STAMP)

# synthesis of the changed RTL, with the settings of release 1.0
ECO_SYNTH_DIR     = $(ECO_DIR)/synth
ECO_SYNTH_OUTPUT  = $(ECO_SYNTH_DIR)/results/asap7/eufaula_doa/base/1_2_yosys.v
ECO_SYNTH_NETLIST = $(ECO_DIR)/1_synth.v

ECO_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
	WORK_HOME=$(ECO_SYNTH_DIR) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(ECO_FILES)" DONT_USE_CELLS="$(DONT_USE)"

$(ECO_SYNTH_NETLIST): $(ECO_STAMP) $(ECO_DESIGN) $(FLOW_DIR)/config.mk $(CONSTRAINTS)
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) $(ECO_SYNTH_OUTPUT)
	cp $(ECO_SYNTH_OUTPUT) $@

eco-synth: $(ECO_SYNTH_NETLIST)

.PHONY: eco-source eco-synth
