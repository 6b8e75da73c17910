# Whole sign-off of every revision: layouts, sign-off runs and own checks

REVISIONS ?= A0 B0
SIGNOFF_DIR := build/signoff$(GRADE_SUFFIX)
STEP_DIR := $(SIGNOFF_DIR)/steps
SIGNOFF_STEP = python3 $(FLOW_DIR)/signoff_step.py --folder $(STEP_DIR)
STEP_MAKE = $(MAKE) --no-print-directory -j1

# A run after a change that moves the main figures gives SIGNOFF_ARGS=--record
SIGNOFF_ARGS ?=

SIGNOFF_CONFIG_pea_cluster ?= signoff/pea_cluster$(GRADE_SUFFIX).toml
SIGNOFF_CONFIG_pea_top ?= signoff/pea_top$(GRADE_SUFFIX).toml
SIGNOFF_CONFIG_pea_cluster_b0 ?= signoff/pea_cluster$(GRADE_SUFFIX)_b0.toml
SIGNOFF_CONFIG_pea_top_b0 ?= signoff/pea_top$(GRADE_SUFFIX)_b0.toml

# Cores: 15 in all. The A0 cluster is laid out first, since every other
# level starts from it. Then four lanes run side by side, each one step at
# a time: layouts and the ECO, A0's sign-off runs, B0's sign-off runs, and
# own checks. The layouts run at the 4 threads that the committed results
# were closed at, because the router repeats a result exactly only at the
# same thread count.
SIGNOFF_CORES ?= 15
SIGNOFF_FIRST_THREADS ?= 4
SIGNOFF_LAYOUT_THREADS ?= 4
SIGNOFF_JOBS ?= 4
SIGNOFF_CHECK_THREADS ?= 3
SIGNOFF_PARALLEL ?= 4

LAYOUT_THREADS = THREADS=$(SIGNOFF_LAYOUT_THREADS)
CHECK_SETTINGS = THREADS=$(SIGNOFF_CHECK_THREADS) CHECK_THREADS=$(SIGNOFF_CHECK_THREADS)

# B0: the ECO on the routed A0 cluster, and the top's GDS around it. B0
# keeps A0's top layout, so the top's own checks of B0 read A0's top with
# the B0 cluster's views, reports and logs going to the B0 folder.
B0_SOURCE_TARGETS ?= b0-sources
B0_CLUSTER_TARGETS ?= b0-synth b0-gds b0-abstract
B0_TOP_TARGETS ?= b0-top-gds
B0_RTL_DIR ?= build/b0/rtl
B0_CLUSTER_BUILD ?= build/pea_cluster$(GRADE_SUFFIX)_b0
B0_TOP_BUILD ?= build/pea_top$(GRADE_SUFFIX)_b0
B0_TOP_SETTINGS = CLUSTER_BUILD=$(B0_CLUSTER_BUILD) REPORT_DIR=$(B0_TOP_BUILD)/reports LOG_DIR=$(B0_TOP_BUILD)/logs \
  -o build/pea_top$(GRADE_SUFFIX)/final.odb

# Own checks of each revision. The floorplan and chain rules run on A0
# alone, because the ECO fills the B0 rooms that the floorplan rules look
# for and leaves every other cell where it was. The ECO's own check of
# the added flops and its scan shift of the B0 cluster are B0's, and so is
# the proof of the routed B0 netlist against the patched RTL.
B0_ONLY_CHECKS := eco-flops scan-shift-pea_cluster_b0
A0_CHECKS := $(filter-out $(B0_ONLY_CHECKS),$(CHECKS))
B0_CHECKS ?= $(if $(filter scan-shift-pea_cluster_b0,$(CHECKS)),,scan-shift-pea_cluster) scan-shift-pea_top \
  reset-x-rtl reset-x-netlist slvt-share-pea_cluster ir-sum $(filter $(B0_ONLY_CHECKS),$(CHECKS)) b0-equivalence
B0_CHECK_SETTINGS = CHECKS_DIR=build/checks$(GRADE_SUFFIX)_b0 IR_REPORT_DIR=$(SIGNOFF_DIR)/b0 \
  RESET_RTL_FILES='$(B0_RTL_DIR)/*.v' RESET_BLOCK_NETLIST=$(B0_CLUSTER_BUILD)/synth.v \
  SCAN_NETLIST_pea_cluster=$(B0_CLUSTER_BUILD)/final.v SCAN_CHAINS_pea_cluster=$(B0_CLUSTER_BUILD)/scan_chains.txt \
  SLVT_LAYOUT_pea_cluster=$(B0_CLUSTER_BUILD)/final.def

# What each check reads, as steps of its own revision
CHECK_NEEDS_scan-shift-pea_cluster := cluster_layout
CHECK_NEEDS_scan-shift-pea_top := cluster_layout top_layout
CHECK_NEEDS_reset-x-netlist := cluster_layout top_layout
CHECK_NEEDS_slvt-share-pea_cluster := cluster_layout
CHECK_NEEDS_slvt-share-pea_top := top_layout
CHECK_NEEDS_floorplan-pea_cluster := cluster_layout
CHECK_NEEDS_chains-pea_cluster := cluster_layout
CHECK_NEEDS_reset-x-rtl_b0 := sources
CHECK_NEEDS_eco-flops := cluster_layout
CHECK_NEEDS_scan-shift-pea_cluster_b0 := cluster_layout
CHECK_NEEDS_b0-equivalence := cluster_layout
CHECK_AFTER_ir-sum := cluster_signoff top_signoff

# step, steps that must have passed, steps that must have run, command,
# and a word if the step is judged by the sign-off verdict
define signoff_step
$(STEP_DIR)/$(1).status: $(foreach step,$(2) $(3),$(STEP_DIR)/$(step).status) | $(STEP_DIR)
	@$(SIGNOFF_STEP) --step $(1) --needs "$(2)" --after "$(3)" $(if $(5),--verdict) -- $(4)

SIGNOFF_STEPS += $(1)
endef

$(STEP_DIR):
	mkdir -p $@

# A0. B0 starts from A0's routed cluster and keeps A0's top, so both
# layouts are made for B0 alone too.
$(eval $(call signoff_step,a0_cluster_layout,,,\
  $(STEP_MAKE) final gds abstract BLOCK=pea_cluster THREADS=$(SIGNOFF_FIRST_THREADS)))
$(eval $(call signoff_step,a0_top_layout,a0_cluster_layout,,\
  $(STEP_MAKE) final gds BLOCK=pea_top $(LAYOUT_THREADS)))

ifneq ($(filter A0,$(REVISIONS)),)
$(eval $(call signoff_step,a0_cluster_signoff,a0_cluster_layout,,\
  $(SIGNOFF) run $(SIGNOFF_CONFIG_pea_cluster) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/pea_cluster,verdict))
$(eval $(call signoff_step,a0_top_signoff,a0_top_layout,a0_cluster_signoff,\
  $(SIGNOFF) run $(SIGNOFF_CONFIG_pea_top) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/pea_top,verdict))
$(eval $(call signoff_step,a0_flat_timing,a0_top_layout,,\
  $(STEP_MAKE) flat-timing BLOCK=pea_top $(CHECK_SETTINGS)))
$(eval $(call signoff_step,a0_clocks,a0_top_layout,,\
  $(STEP_MAKE) clocks BLOCK=pea_top $(CHECK_SETTINGS)))
$(eval $(call signoff_step,a0_abstract_against_flat,a0_top_layout,,\
  $(STEP_MAKE) abstract-against-flat BLOCK=pea_top $(CHECK_SETTINGS)))
$(foreach check,$(A0_CHECKS),$(eval $(call signoff_step,a0_$(check),\
  $(addprefix a0_,$(CHECK_NEEDS_$(check))),$(addprefix a0_,$(CHECK_AFTER_$(check))),\
  $(STEP_MAKE) $(check) $(CHECK_SETTINGS))))
endif

# B0. The IR sum finds the B0 reports under the level names it expects.
ifneq ($(filter B0,$(REVISIONS)),)
$(eval $(call signoff_step,b0_sources,,,\
  $(STEP_MAKE) $(B0_SOURCE_TARGETS)))
$(eval $(call signoff_step,b0_cluster_layout,a0_cluster_layout b0_sources,,\
  $(STEP_MAKE) $(B0_CLUSTER_TARGETS) $(LAYOUT_THREADS)))
$(eval $(call signoff_step,b0_cluster_signoff,b0_cluster_layout,,\
  $(SIGNOFF) run $(SIGNOFF_CONFIG_pea_cluster_b0) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/pea_cluster_b0,verdict))
$(eval $(call signoff_step,b0_top_layout,b0_cluster_layout a0_top_layout,,\
  $(STEP_MAKE) $(B0_TOP_TARGETS) $(LAYOUT_THREADS)))
$(eval $(call signoff_step,b0_top_signoff,b0_top_layout,b0_cluster_signoff,\
  $(SIGNOFF) run $(SIGNOFF_CONFIG_pea_top_b0) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/pea_top_b0,verdict))
$(eval $(call signoff_step,b0_flat_timing,a0_top_layout b0_cluster_layout,,\
  $(STEP_MAKE) flat-timing BLOCK=pea_top $(B0_TOP_SETTINGS) $(CHECK_SETTINGS)))
$(eval $(call signoff_step,b0_clocks,a0_top_layout b0_cluster_layout,,\
  $(STEP_MAKE) clocks BLOCK=pea_top $(B0_TOP_SETTINGS) $(CHECK_SETTINGS)))
$(eval $(call signoff_step,b0_abstract_against_flat,a0_top_layout b0_cluster_layout,,\
  $(STEP_MAKE) abstract-against-flat BLOCK=pea_top $(B0_TOP_SETTINGS) $(CHECK_SETTINGS)))
$(foreach check,$(B0_CHECKS),$(eval $(call signoff_step,b0_$(check),\
  $(addprefix b0_,$(CHECK_NEEDS_$(check)) $(CHECK_NEEDS_$(check)_b0)) $(if $(filter top_layout,$(CHECK_NEEDS_$(check))),a0_top_layout),\
  $(addprefix b0_,$(CHECK_AFTER_$(check))),\
  $(STEP_MAKE) $(check) $(CHECK_SETTINGS) $(B0_CHECK_SETTINGS))))

$(SIGNOFF_DIR)/b0:
	mkdir -p $@
	ln -sfn ../pea_cluster_b0 $@/pea_cluster
	ln -sfn ../pea_top_b0 $@/pea_top

$(STEP_DIR)/b0_ir-sum.status: | $(SIGNOFF_DIR)/b0
endif

# Lanes, in the order their steps start. Each step waits for the one
# before it in its lane, and every lane waits for the A0 cluster.
LANE_LAYOUT := b0_sources b0_cluster_layout a0_top_layout b0_top_layout
LANE_SIGNOFF_A0 := a0_cluster_signoff a0_top_signoff
LANE_SIGNOFF_B0 := b0_cluster_signoff b0_top_signoff
LANE_CHECKS := $(addprefix a0_,reset-fanout reset-x-rtl scan-shift-pea_cluster slvt-share-pea_cluster floorplan-pea_cluster \
    chains-pea_cluster) \
  $(addprefix b0_,reset-x-rtl scan-shift-pea_cluster scan-shift-pea_cluster_b0 slvt-share-pea_cluster eco-flops \
    b0-equivalence) \
  a0_flat_timing a0_clocks a0_abstract_against_flat $(addprefix a0_,scan-shift-pea_top reset-x-netlist slvt-share-pea_top) \
  b0_flat_timing b0_clocks b0_abstract_against_flat $(addprefix b0_,scan-shift-pea_top reset-x-netlist) \
  a0_ir-sum b0_ir-sum

# Steps that no lane names run last in the checks lane
lane = a0_cluster_layout $(filter $(SIGNOFF_STEPS),$(1))
LANE_CHECKS += $(filter-out a0_cluster_layout $(LANE_LAYOUT) $(LANE_SIGNOFF_A0) $(LANE_SIGNOFF_B0) $(LANE_CHECKS),$(SIGNOFF_STEPS))
chain = $(if $(word 2,$(1)),$(eval $(STEP_DIR)/$(word 2,$(1)).status: | $(STEP_DIR)/$(firstword $(1)).status)$(call chain,$(wordlist 2,$(words $(1)),$(1))))
$(call chain,$(call lane,$(LANE_LAYOUT)))
$(call chain,$(call lane,$(LANE_SIGNOFF_A0)))
$(call chain,$(call lane,$(LANE_SIGNOFF_B0)))
$(call chain,$(call lane,$(LANE_CHECKS)))

# Every step runs, whatever came before; the summary then fails the target
# when a step did not pass
signoff:
	@test $(SIGNOFF_FIRST_THREADS) -le $(SIGNOFF_CORES) \
	  && test $$(($(SIGNOFF_LAYOUT_THREADS) + 2 * $(SIGNOFF_JOBS) + $(SIGNOFF_CHECK_THREADS))) -le $(SIGNOFF_CORES) \
	  || { echo "signoff: the lanes ask for more than $(SIGNOFF_CORES) cores"; exit 1; }
	rm -rf $(STEP_DIR)
	mkdir -p $(STEP_DIR)
	-$(MAKE) --no-print-directory -k -j$(SIGNOFF_PARALLEL) signoff-steps
	@$(MAKE) --no-print-directory signoff-summary

signoff-steps: $(foreach step,$(SIGNOFF_STEPS),$(STEP_DIR)/$(step).status)

signoff-summary:
	@for step in $(SIGNOFF_STEPS); do \
	  cat $(STEP_DIR)/$$step.status 2> /dev/null || echo "FAIL $$step: no status, the step did not finish"; \
	done > $(SIGNOFF_DIR)/summary.txt; \
	passed=$$(grep -c '^PASS ' $(SIGNOFF_DIR)/summary.txt); \
	echo "signoff: $$passed of $(words $(SIGNOFF_STEPS)) steps passed ($(REVISIONS))" >> $(SIGNOFF_DIR)/summary.txt; \
	echo; cat $(SIGNOFF_DIR)/summary.txt; \
	test $$passed -eq $(words $(SIGNOFF_STEPS))

.PHONY: signoff signoff-steps signoff-summary
