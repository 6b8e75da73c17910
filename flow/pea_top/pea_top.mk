# Top level: the clusters are hard macros, read from the cluster's own build.
# Until the cluster has written its views, the top is synthesized with the
# cluster as a black box, and its layout stages stop at the missing LEF.
CLUSTER_BUILD ?= build/pea_cluster$(GRADE_SUFFIX)
CLUSTER_LEF ?= $(CLUSTER_BUILD)/pea_cluster.lef
CLUSTER_SLOW_LIB ?= $(CLUSTER_BUILD)/pea_cluster_slow.lib
CLUSTER_FAST_LIB ?= $(CLUSTER_BUILD)/pea_cluster_fast.lib

# The taps keep their instance names on every cell, so that placement can
# hold each one under its cluster
KEEP_MODULES_pea_top := pea_spine_tap

ifeq ($(BLOCK),pea_top)
export MACRO_LEFS := $(wildcard $(CLUSTER_LEF))
export MACRO_LIBS := $(wildcard $(CLUSTER_SLOW_LIB))
export MACRO_LIBS_FAST := $(wildcard $(CLUSTER_FAST_LIB))

# The stamps hash the slow view with the libraries; the fast view is
# listed here so that a new one also redoes the stages that read it
LAYOUT_TOOL_FILES += $(MACRO_LIBS_FAST)
endif

# Clock report of a saved stage: insertion and skew of both clocks, and the
# cfg_clk offset at the crossings, at both corners
CLOCK_STAGE ?= final

clocks: $(BUILD_DIR)/$(CLOCK_STAGE).odb | $(LOG_DIR)
	STAGE=$(CLOCK_STAGE) CORNERS="slow fast" $(LAYOUT_RUN) $(FLOW_DIR)/pea_top/clock_report.tcl 2>&1 \
	  | tee $(LOG_DIR)/clocks_$(CLOCK_STAGE).log | grep -E '^(corner|core_clk|cfg_clk|  leaf|setup|hold|Error)'

.PHONY: clocks

# Netlist and parasitics of the routed top
$(BUILD_DIR)/pea_top.v $(BUILD_DIR)/pea_top.spef &: $(BUILD_DIR)/final.odb $(FLOW_DIR)/pea_top/views.tcl | $(LOG_DIR)
	STAGE=views $(LAYOUT_RUN) $(FLOW_DIR)/pea_top/views.tcl 2>&1 | tee $(LOG_DIR)/views.log > /dev/null

# Flat timing of the array, one corner a session, with the cluster's routed
# netlist and parasitics on each copy. It fails when the core_clk skew over
# every register and memory, or the cfg_clk offset at the crossings, is
# over the limit, and when an input is missing or does not fit.
FLAT_SKEW_LIMIT ?= 100
CLUSTER_NETLIST ?= $(CLUSTER_BUILD)/pea_cluster.v
MEMORY_LIBS := $(foreach macro,$(MACROS_pea_cluster),$(LIB_DIR)/$(macro).lib)
FLAT_TOP_NETLIST ?= $(BUILD_DIR)/pea_top.v
FLAT_TOP_SPEF ?= $(BUILD_DIR)/pea_top.spef
FLAT_CLUSTER_SPEF = $(CLUSTER_BUILD)/pea_cluster_$*.spef

flat-timing-%: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) | $(LOG_DIR)
	FLAT_CORNER=$* FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_REPORT=$(REPORT_DIR)/flat/$*.txt \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_CLUSTER_NETLIST=$(CLUSTER_NETLIST) FLAT_CLUSTER_SPEF=$(FLAT_CLUSTER_SPEF) \
	  FLAT_MEMORY_LIBS="$(MEMORY_LIBS)" \
	  sta -no_splash -exit $(FLOW_DIR)/flat_timing.tcl 2>&1 | tee $(LOG_DIR)/flat_timing_$*.log \
	  | grep -E '^(flat_timing|setup|hold|core_clk skew|cfg_clk offset|all )'

flat-timing: flat-timing-slow flat-timing-fast

# The cluster's Liberty view against flat timing on the worst paths into
# and out of the clusters: setup at the slow corner, hold at the fast one.
# The abstract session picks the pins, the flat session times them again,
# and fails where the view shows more slack than the flat netlist.
COMPARE_PATHS ?= 10
COMPARE_TOLERANCE ?= 2
COMPARE_DIR = $(REPORT_DIR)/abstract_against_flat
COMPARE_CLUSTER_LIB = $(CLUSTER_BUILD)/pea_cluster_$*.lib

abstract-against-flat-%: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) | $(LOG_DIR)
	for view in abstract flat; do \
	  COMPARE_VIEW=$$view COMPARE_CORNER=$* COMPARE_PATHS=$(COMPARE_PATHS) COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) \
	    COMPARE_DIR=$(COMPARE_DIR) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) CLUSTER_LIB=$(COMPARE_CLUSTER_LIB) \
	    FLAT_CLUSTER_NETLIST=$(CLUSTER_NETLIST) FLAT_CLUSTER_SPEF=$(FLAT_CLUSTER_SPEF) FLAT_MEMORY_LIBS="$(MEMORY_LIBS)" \
	    $(LAYOUT_RUN) $(FLOW_DIR)/abstract_against_flat.tcl 2>&1 | tee $(LOG_DIR)/abstract_against_flat_$*_$$view.log \
	    | grep -E '^(abstract_against_flat|pin |u_cluster)' || exit 1; \
	done

abstract-against-flat: abstract-against-flat-slow abstract-against-flat-fast

.PHONY: flat-timing abstract-against-flat

# GDS of the routed top with the cluster's GDS as its child, and its picture
CLUSTER_GDS ?= $(CLUSTER_BUILD)/final.gds

ifeq ($(BLOCK),pea_top)
GDS_MERGE_SCRIPT := $(FLOW_DIR)/pea_top/merge_gds.py
GDS_BLOCK_LAYOUTS := $(CLUSTER_GDS)
endif

array-gds: $(BUILD_DIR)/final.gds

array-picture: array-gds
	PICTURE=runs/pea_top_final.png PICTURE_GDS=$(BUILD_DIR)/final.gds PICTURE_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  PICTURE_WIDTH=1400 PICTURE_HEIGHT=300 klayout -zz -r $(FLOW_DIR)/common/picture_layout.py > $(LOG_DIR)/picture_final.log 2>&1

# Floorplan picture of the top: die, clusters with the memories of the
# cluster's DEF, and the spine's cells by unit, without routing
MEMORY_LEFS := $(foreach macro,$(MACROS_pea_cluster),$(LEF_DIR)/$(macro).lef)

array-floorplan-picture: $(BUILD_DIR)/final.def $(CLUSTER_BUILD)/final.def | $(LOG_DIR)
	PICTURE=runs/pea_top_floorplan.png PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_CLUSTER_DEF=$(CLUSTER_BUILD)/final.def \
	  PICTURE_MEMORY_LEFS="$(MEMORY_LEFS)" PICTURE_WIDTH=1400 PICTURE_HEIGHT=300 \
	  klayout -zz -r $(FLOW_DIR)/pea_top/picture_floorplan.py > $(LOG_DIR)/picture_floorplan.log 2>&1

.PHONY: array-gds array-picture array-floorplan-picture
