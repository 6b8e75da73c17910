# B0 stepping: the ECO on the routed A0 cluster, its proofs, views and GDS

A0_BUILD_DIR := build/pea_cluster$(GRADE_SUFFIX)
B0_BUILD_DIR := build/pea_cluster$(GRADE_SUFFIX)_b0
B0_TOP_BUILD_DIR := build/pea_top$(GRADE_SUFFIX)_b0
B0_SOURCE_DIR := build/b0
B0_RTL_DIR := $(B0_SOURCE_DIR)/rtl
B0_RTL_FILES := $(sort $(foreach module,$(RTL_MODULES_pea_cluster),$(B0_RTL_DIR)/$(module).v))

# Make calls on the B0 folder: the cluster's settings, the patched RTL.
# The B0 layout is made by the ECO alone, never by the stages before it.
B0_MAKE = $(MAKE) --no-print-directory BLOCK=pea_cluster NUM_PE= BUILD_DIR=$(B0_BUILD_DIR) \
  RTL_FILES="$(B0_RTL_FILES)" SYNTH_INCLUDES=$(B0_RTL_DIR) -o $(B0_BUILD_DIR)/final.stamp

# Synthesis of the patched RTL with A0's settings, for the sign-off
# comparison of the changed netlist and the hints of its proof
b0-synth: b0-sources
	$(B0_MAKE) synth

.PHONY: b0-sources b0-synth

# The ECO on A0's routed database, into the B0 folder. Its stamp follows
# the content of its inputs, as the layout stages' stamps do.
B0_ECO_SCRIPT := $(FLOW_DIR)/pea_cluster/eco_b0.tcl
B0_ECO_INPUTS := $(A0_BUILD_DIR)/final.odb $(A0_BUILD_DIR)/scan_chains.txt

ifeq ($(BLOCK)$(NUM_PE),pea_cluster)
ifneq ($(BUILD_DIR),$(B0_BUILD_DIR))
$(A0_BUILD_DIR)/scan_chains.txt: $(A0_BUILD_DIR)/stitch.odb ;

$(B0_BUILD_DIR)/eco_b0.stamp: $(B0_ECO_INPUTS) FORCE | b0-sources
	@mkdir -p $(B0_BUILD_DIR)
	@$(STAMP) $@ $(B0_ECO_INPUTS) $(B0_ECO_SCRIPT) $(COMMON_FILES) $(LIBRARY_FILES) $(FAST_CELL_LIBS) $(LAYOUT_TOOL_FILES) \
	  $(SDC_FILES) -- $(LAYOUT_SETTINGS) STAGE_CORNERS="slow fast"

$(B0_BUILD_DIR)/final.odb: $(B0_BUILD_DIR)/eco_b0.stamp
	mkdir -p $(B0_BUILD_DIR)/logs
	A0_BUILD_DIR=$(A0_BUILD_DIR) BUILD_DIR=$(B0_BUILD_DIR) REPORT_DIR=$(B0_BUILD_DIR)/reports STAGE=eco_b0 CORNERS="slow fast" \
	  $(LAYOUT_RUN) $(B0_ECO_SCRIPT) 2>&1 | tee $(B0_BUILD_DIR)/logs/eco_b0.log | grep -E '^eco_b0:'

$(B0_BUILD_DIR)/final.def $(B0_BUILD_DIR)/final.v $(B0_BUILD_DIR)/scan_chains.txt: $(B0_BUILD_DIR)/final.odb ;
endif
endif

b0-eco:
	$(MAKE) --no-print-directory BLOCK=pea_cluster NUM_PE= $(B0_BUILD_DIR)/final.odb

# GDS and views for the top, by the cluster's own rules on the B0 folder
b0-gds: b0-eco
	$(B0_MAKE) gds

b0-abstract: b0-eco
	$(B0_MAKE) abstract

# B0's routed netlist against the patched RTL, test inputs held at 0
b0-equivalence: b0-eco b0-synth
	$(B0_MAKE) equivalence PROOF_STAGE=final

# The top's layout is A0's. Its B0 GDS takes the B0 cluster as the child
# of every cluster instance, by the top's own merge script.
TOP_FINAL_DEF := build/pea_top$(GRADE_SUFFIX)/final.def

$(B0_TOP_BUILD_DIR)/final.gds: $(TOP_FINAL_DEF) $(B0_BUILD_DIR)/final.gds $(B0_BUILD_DIR)/pea_cluster.lef $(FLOW_DIR)/pea_top/merge_gds.py
	mkdir -p $(B0_TOP_BUILD_DIR)/logs
	BLOCK=pea_top MACRO_LEFS=$(B0_BUILD_DIR)/pea_cluster.lef MERGE_DEF=$(TOP_FINAL_DEF) MERGE_GDS=$@ \
	  MERGE_BLOCK_GDS=$(B0_BUILD_DIR)/final.gds klayout -zz -r $(FLOW_DIR)/pea_top/merge_gds.py 2>&1 \
	  | tee $(B0_TOP_BUILD_DIR)/logs/gds.log | grep -E 'merge_gds: (ERROR|wrote|pea_cluster)'

# B0's top layout is A0's, copied beside B0's top GDS
$(B0_TOP_BUILD_DIR)/final.def: $(TOP_FINAL_DEF)
	mkdir -p $(B0_TOP_BUILD_DIR)
	cp $< $@

b0-top-gds: b0-gds b0-abstract
	$(MAKE) --no-print-directory BLOCK=pea_top build/pea_top$(GRADE_SUFFIX)/final.odb
	$(MAKE) --no-print-directory $(B0_TOP_BUILD_DIR)/final.gds $(B0_TOP_BUILD_DIR)/final.def

# Each added flop on an A0 clock leaf that drove flops, and in one scan
# chain whose other elements keep A0's order
ECO_START_DEF ?= $(A0_BUILD_DIR)/final.def
ECO_LAYOUT_DEF ?= $(B0_BUILD_DIR)/final.def
ECO_LEFS := $(CELL_LEFS) $(foreach macro,$(MACROS_pea_cluster),$(LEF_DIR)/$(macro).lef)

eco-flops:
	python3 checks/eco_flops.py --start $(ECO_START_DEF) --layout $(ECO_LAYOUT_DEF) $(addprefix --lef ,$(ECO_LEFS))

# Scan shift through every chain of B0, by B0's netlist and chain list
B0_SCAN_DIR := $(CHECKS_DIR)/scan_shift_pea_cluster_b0

scan-shift-pea_cluster_b0:
	mkdir -p $(B0_SCAN_DIR)
	python3 checks/scan_shift.py --out $(B0_SCAN_DIR) --top pea_cluster \
	  --netlist $(B0_BUILD_DIR)/final.v --chains $(B0_BUILD_DIR)/scan_chains.txt \
	  --models $(CELL_MODELS) --macro-models $(SIM_MACROS) $(addprefix --clock ,$(SCAN_CLOCKS_pea_cluster)) \
	  --high scan_en --high scan_mode --testbench checks/scan_shift_tb.sv > $(B0_SCAN_DIR)/chains.txt
	$(call CHECK_SIM,$(B0_SCAN_DIR)/files.f,scan_shift_tb) > $(B0_SCAN_DIR)/sim.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|FATAL|scan shift)' $(B0_SCAN_DIR)/sim.log; \
	  grep -q '^scan shift: all' $(B0_SCAN_DIR)/sim.log && exit $$status

CHECKS += eco-flops scan-shift-pea_cluster_b0

.PHONY: b0-eco b0-gds b0-abstract b0-equivalence b0-top-gds eco-flops scan-shift-pea_cluster_b0
