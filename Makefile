# Microburst-PEA implementation flow (flow/README.rst)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BLOCK ?= pea_cluster
# Speed grade: empty for 900 MHz, or 1ghz. A grade has its own constraints,
# layout settings, build folders and sign-off configurations, named with
# the suffix _GRADE (README, "Speed grades").
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
.DEFAULT_GOAL := place
THREADS ?= 8
export THREADS BLOCK GRADE

include tools/tools.mk

# Folders
FLOW_DIR := flow
BUILD_DIR := build/$(BLOCK)$(GRADE_SUFFIX)$(if $(NUM_PE),_pe$(NUM_PE))
LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
export FLOW_DIR BUILD_DIR REPORT_DIR

STAMP := python3 $(FLOW_DIR)/stamp.py

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
export PLATFORM_DIR

# Threshold flavours (R, L, SL) and the cell libraries of a corner (SS, FF)
VT ?= R L SL
cell_libs = $(foreach vt,$(VT),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

export SLOW_CELL_LIBS := $(call cell_libs,SS)
export FAST_CELL_LIBS := $(call cell_libs,FF)
export TYPICAL_CELL_LIBS := $(call cell_libs,TT)
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin, and the small xp cells crowd the pins of M1 and M2
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# Blocks
MACROS_pea_cluster := fakeram_256x64 fakeregfile_128x64 fakeram7_256x32
BLACKBOXES_pea_top := pea_cluster
KEEP_MODULES_pea_cluster := pea_pe

export MACRO_LIBS := $(foreach macro,$(MACROS_$(BLOCK)),$(LIB_DIR)/$(macro).lib)
export MACRO_LEFS := $(foreach macro,$(MACROS_$(BLOCK)),$(LEF_DIR)/$(macro).lef)

# Settings of a level that differ from the cluster's
-include $(FLOW_DIR)/$(BLOCK)/$(BLOCK).mk

# The cluster reads only its own modules, so that a change in the top's RTL
# does not redo the hardened cluster.
RTL_MODULES_pea_cluster := pea_cluster pea_pe pea_switch pea_slot_memory \
  pea_context_memory pea_data_memory pea_clock_gate
RTL_FILES := $(if $(RTL_MODULES_$(BLOCK)),$(sort $(foreach module,$(RTL_MODULES_$(BLOCK)),rtl/$(module).v)),$(sort $(wildcard rtl/*.v rtl/*.sv)))

# Constraints by mode. A grade's files set its period and source the
# level's own, so both count.
SDC_FUNC := constraints/$(BLOCK)$(GRADE_SUFFIX).func.sdc
SDC_SHIFT := constraints/$(BLOCK)$(GRADE_SUFFIX).shift.sdc
SDC_FILES := $(sort $(SDC_FUNC) $(SDC_SHIFT) $(wildcard constraints/$(BLOCK).*.sdc constraints/$(BLOCK)$(GRADE_SUFFIX).*.sdc))
SDC_HELPER_DIR ?= /opt/signoff
export SDC_FUNC SDC_SHIFT SDC_HELPER_DIR

# Corners read by the layout stages
CORNERS ?= slow
export CORNERS

LIBRARY_FILES := $(SLOW_CELL_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

FORCE:

$(BUILD_DIR) $(LOG_DIR) $(REPORT_DIR):
	mkdir -p $@

# Synthesis
export SYNTH_TOP := $(BLOCK)
export SYNTH_FILES := $(RTL_FILES)
export SYNTH_INCLUDES := rtl
export SYNTH_PARAMETERS := $(if $(NUM_PE),NUM_PE=$(NUM_PE))
export SYNTH_BLACKBOXES := $(BLACKBOXES_$(BLOCK))
export SYNTH_KEEP_MODULES := $(KEEP_MODULES_$(BLOCK))
export SYNTH_SDC := $(SDC_FUNC)
export SYNTH_CELL_LIBS := $(SLOW_CELL_LIBS)
export SYNTH_MACRO_LIBS := $(MACRO_LIBS)
export SYNTH_NETLIST := $(BUILD_DIR)/synth.v
export SYNTH_REPORTS := $(REPORT_DIR)/synth
export SYNTH_EFFORT ?= medium

SYNTH_SETTINGS := VT="$(VT)" DONT_USE="$(DONT_USE)" PARAMETERS="$(SYNTH_PARAMETERS)" \
  BLACKBOXES="$(SYNTH_BLACKBOXES)" KEEP="$(SYNTH_KEEP_MODULES)" EFFORT=$(SYNTH_EFFORT)

# A stage's stamp is rewritten only when the content of its inputs or
# settings changes, so a touched file or an identical database from the
# stage before does not redo it.
$(BUILD_DIR)/synth.stamp: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILES) $(LIBRARY_FILES) $(SYNTH_TOOL_FILES) -- $(SYNTH_SETTINGS)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp | $(LOG_DIR)
	$(SYNTH_RUN) 2>&1 | tee $(LOG_DIR)/synth.log > /dev/null
	python3 $(FLOW_DIR)/count_cells.py $@ $(SYNTH_TOP) | tee $(REPORT_DIR)/synth/counts.txt

synth: $(BUILD_DIR)/synth.v

# Layout stages: each saves NAME.odb and NAME.def
COMMON_FILES := $(FLOW_DIR)/common/setup.tcl $(wildcard $(FLOW_DIR)/$(BLOCK)/settings.tcl) \
  $(if $(GRADE),$(FLOW_DIR)/$(BLOCK)/settings_$(GRADE).tcl)
LAYOUT_SETTINGS := VT="$(VT)" DONT_USE="$(DONT_USE)" CORNERS="$(CORNERS)"
stage_script = $(firstword $(wildcard $(FLOW_DIR)/$(BLOCK)/$(1).tcl) $(FLOW_DIR)/common/$(1).tcl)

# stage, database it starts from, further inputs, corners if not CORNERS
define layout_stage
$(BUILD_DIR)/$(1).stamp: $(2) FORCE | $(BUILD_DIR)
	@$(STAMP) $$@ $(2) $(call stage_script,$(1)) $(COMMON_FILES) $(LIBRARY_FILES) $(if $(4),$(FAST_CELL_LIBS)) $(LAYOUT_TOOL_FILES) $(3) -- $(LAYOUT_SETTINGS) $(if $(4),STAGE_CORNERS="$(4)")

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp | $(LOG_DIR) $(REPORT_DIR)
	STAGE=$(1) $(if $(4),CORNERS="$(4)") $(LAYOUT_RUN) $(call stage_script,$(1)) 2>&1 | tee $(LOG_DIR)/$(1).log > /dev/null

$(BUILD_DIR)/$(1).def $(BUILD_DIR)/$(1).v: $(BUILD_DIR)/$(1).odb ;

$(1): $(BUILD_DIR)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,$(BUILD_DIR)/synth.v,$(SDC_FILES)))
$(eval $(call layout_stage,pdn,$(BUILD_DIR)/floorplan.odb))
$(eval $(call layout_stage,scan,$(BUILD_DIR)/pdn.odb))
$(eval $(call layout_stage,place,$(BUILD_DIR)/scan.odb,$(SDC_FILES)))
$(eval $(call layout_stage,stitch,$(BUILD_DIR)/place.odb,$(SDC_FILES)))

# From the clock tree on, every stage times both corners
$(eval $(call layout_stage,cts,$(BUILD_DIR)/stitch.odb,$(SDC_FILES),slow fast))
$(eval $(call layout_stage,global_route,$(BUILD_DIR)/cts.odb,$(SDC_FILES),slow fast))
$(eval $(call layout_stage,route,$(BUILD_DIR)/global_route.odb,$(SDC_FILES) $(FLOW_DIR)/common/clock_detours.tcl,slow fast))
$(eval $(call layout_stage,final,$(BUILD_DIR)/route.odb,$(SDC_FILES),slow fast))

# GDS: the final DEF with the kit's cell layouts. The memories have LEF
# views alone and stay empty cells.
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS := $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY := fake.*

# A level with hardened blocks sets its own merge script and block layouts.
GDS_MERGE_SCRIPT ?= $(FLOW_DIR)/common/merge_gds.py
GDS_BLOCK_LAYOUTS ?=

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(GDS_MERGE_SCRIPT) $(GDS_BLOCK_LAYOUTS)
	MERGE_DEF=$(BUILD_DIR)/final.def MERGE_GDS=$@ MERGE_BLOCK_GDS="$(GDS_BLOCK_LAYOUTS)" \
	  klayout -zz -r $(GDS_MERGE_SCRIPT) 2>&1 | tee $(LOG_DIR)/gds.log | grep -E 'merge_gds: (ERROR|wrote|pea_cluster)'

gds: $(BUILD_DIR)/final.gds

# Views for the level above: the LEF abstract, the netlist and the SDC, and
# for each corner a Liberty view and, once routed, the extracted SPEF. Each
# corner is written in a session of its own, from the stage that
# ABSTRACT_SOURCE names.
ABSTRACT_SOURCE ?= final
VIEW_CORNERS := slow typical fast
export SDC_VIEW := constraints/$(BLOCK)$(GRADE_SUFFIX).view.sdc
ABSTRACT_FILES := $(BUILD_DIR)/$(BLOCK).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(BLOCK)_$(corner).lib)

$(BUILD_DIR)/abstract.stamp: $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb FORCE
	@$(STAMP) $@ $< $(FLOW_DIR)/common/abstract.tcl $(COMMON_FILES) $(LIBRARY_FILES) $(FAST_CELL_LIBS) $(TYPICAL_CELL_LIBS) $(LAYOUT_TOOL_FILES) $(VIEW_TOOL_FILES) $(SDC_FILES) -- ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEW_CORNERS="$(VIEW_CORNERS)"

$(BUILD_DIR)/$(BLOCK).lef: $(BUILD_DIR)/abstract.stamp
	STAGE=abstract VIEW=lef ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	  $(LAYOUT_RUN) $(FLOW_DIR)/common/abstract.tcl 2>&1 | tee $(LOG_DIR)/abstract_lef.log > /dev/null

$(BUILD_DIR)/$(BLOCK)_%.lib: $(BUILD_DIR)/abstract.stamp
	STAGE=abstract VIEW=$* CORNERS=$* ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	  $(LAYOUT_RUN) $(FLOW_DIR)/common/abstract.tcl 2>&1 | tee $(LOG_DIR)/abstract_$*.log > /dev/null

abstract: $(ABSTRACT_FILES)

# Floorplan and scan rules on the placed block
CHECK_DEF ?= $(BUILD_DIR)/place.def
CHECK_STAGE ?= place
export CHECK_DEF CHECK_STAGE

check: $(BUILD_DIR)/place.odb
	openroad -no_splash -exit $(FLOW_DIR)/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check.log | grep -E '^(pass|FAIL|check_floorplan)'

# Scan chains on a stitched block
CHAINS_STAGE ?= stitch
CHAINS_DEF ?= $(BUILD_DIR)/$(CHAINS_STAGE).def
CHAINS_LIST ?= $(BUILD_DIR)/scan_chains.txt
export CHAINS_DEF CHAINS_LIST

check-chains: $(BUILD_DIR)/$(CHAINS_STAGE).odb
	openroad -no_splash -exit $(FLOW_DIR)/check_chains.tcl 2>&1 | tee $(LOG_DIR)/check_chains.log | grep -E '^(pass|FAIL|check_chains)'

picture: runs/$(BLOCK)_place.png

runs/$(BLOCK)_place.png: $(BUILD_DIR)/place.odb
	PICTURE=$@ PICTURE_DEF=$(BUILD_DIR)/place.def PICTURE_WIDTH=640 PICTURE_HEIGHT=680 klayout -zz -r $(FLOW_DIR)/common/picture.py > $(LOG_DIR)/picture.log 2>&1

picture-final: runs/$(BLOCK)_final.png

runs/$(BLOCK)_final.png: $(BUILD_DIR)/final.gds
	PICTURE=$@ PICTURE_GDS=$< PICTURE_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyp PICTURE_WIDTH=640 PICTURE_HEIGHT=680 \
	  klayout -zz -r $(FLOW_DIR)/common/picture_layout.py > $(LOG_DIR)/picture_final.log 2>&1

# Equivalence of a stage's netlist (synth, or a layout stage) against the RTL,
# with the test inputs held at 0. The scan outputs leave both sides: in the
# RTL they are tied low, in a stitched netlist they end the chains.
PROOF_STAGE ?= synth
PROOF_DIR = $(realpath $(BUILD_DIR))/equivalence_$(PROOF_STAGE)
CLOCKS_pea_cluster := core_clk
CLOCKS_pea_top := core_clk cfg_clk
CLOCKS := $(CLOCKS_$(BLOCK))
TEST_INPUTS := scan_en scan_mode
TEST_OUTPUTS := scan_out
empty :=
space := $(empty) $(empty)
comma := ,

equivalence: $(BUILD_DIR)/$(PROOF_STAGE).v
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/in
	python3 $(FLOW_DIR)/drop_ports.py $(TEST_OUTPUTS) < $< > $(PROOF_DIR)/in/netlist.v
	cp -r $(SYNTH_REPORTS)/stages $(PROOF_DIR)/in/stages
	$(REFERENCE_RUN) -o $(PROOF_DIR)/in/reference.v $(RTL_FILES) > $(PROOF_DIR)/reference.log 2>&1
	$(PROOF_FILL) $(PROOF_JOB) > $(PROOF_DIR)/job.yaml
	cd $(PROOF_DIR) && $(PROOF_RUN) > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status

# Aliases by level
CLUSTER_STAGES := synth floorplan pdn scan place stitch cts global_route route final gds abstract check check-chains \
  picture picture-final equivalence
$(addprefix cluster-,$(CLUSTER_STAGES)):
	$(MAKE) $(@:cluster-%=%) BLOCK=pea_cluster

TOP_STAGES := synth floorplan pdn scan place stitch cts global_route route final check picture equivalence
$(addprefix top-,$(TOP_STAGES)):
	$(MAKE) $(@:top-%=%) BLOCK=pea_top

clean:
	rm -rf $(BUILD_DIR)

.PHONY: FORCE synth floorplan pdn scan place stitch cts global_route route final gds abstract check check-chains picture picture-final equivalence clean $(addprefix cluster-,$(CLUSTER_STAGES)) $(addprefix top-,$(TOP_STAGES))

# Continuous integration
include ci.mk
include checks.mk
include b0.mk
include eco.mk

# The whole sign-off makes a step of every own check, so it is included
# after every file that adds to CHECKS
include signoff.mk
include handoff.mk
