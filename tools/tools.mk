# Tool commands and the command lines of the flow's recipes

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis reads its settings from the environment (SYNTH_*)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(GATESYN) $(SYNTH_SCRIPT)

# Layout: one script a stage, run to its end
LAYOUT_RUN = $(LAYPNR) -no_splash -exit

# Settings of the layout tool's own, sourced by flow/common/setup.tcl after the
# constraints. A level with a file of its own sources the shared one from it;
# a speed grade may have a file of its own for a level.
LAYOUT_HOOK := $(firstword $(wildcard tools/layout_hook_$(BLOCK)$(GRADE_SUFFIX).tcl tools/layout_hook_$(BLOCK).tcl) \
  tools/layout_hook.tcl)
export LAYOUT_HOOK

# Settings of the layout tool's own for writing timing views, sourced by
# flow/common/abstract.tcl after the shared ones
VIEW_HOOK := tools/view_hook.tcl
export VIEW_HOOK

# Equivalence of a netlist against the RTL. The checker wants a real
# folder, not one reached through the build link, with its inputs in in/.
PROOF_JOB := tools/eqcheck.job.in
REFERENCE_RUN = $(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SLOW_CELL_LIBS) $(MACRO_LIBS)) \
  $(addprefix --blackbox ,$(SYNTH_BLACKBOXES)) $(addprefix -G,$(SYNTH_PARAMETERS)) \
  $(addprefix --remove-port ,$(TEST_OUTPUTS)) $(addprefix -I ,$(SYNTH_INCLUDES))
PROOF_FILL = sed -e "s|@TOP@|$(SYNTH_TOP)|g" \
  -e "s|@LIBRARIES@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),'$(lib)'))|" \
  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(CLOCKS),'$(clock)'))|" \
  -e "s|@CONSTANTS@|$(subst :,: ,$(subst $(space),$(comma) ,$(foreach name,$(TEST_INPUTS),$(name):0)))|" \
  -e "s|@THREADS@|$(THREADS)|" \
  -e "s|@CONTROL_RULE@|$(PROOF_CONTROL_RULE)|"
PROOF_RUN = $(EQCHECK) --config job.yaml

# The lockup latches of stitched chains have no partner in the RTL, and the
# checker's rule against clock pulses that the golden lacks refuses them
# (control-hazard). From stitching on, that rule is off, so glitches on
# clocks and resets are not looked for there.
PROOF_CONTROL_RULE = $(if $(filter synth floorplan pdn scan place,$(PROOF_STAGE)),on,off)

# Files whose change redoes a stage
SYNTH_TOOL_FILES := $(SYNTH_SCRIPT)
LAYOUT_TOOL_FILES := $(sort tools/layout_hook.tcl $(LAYOUT_HOOK))
VIEW_TOOL_FILES := $(VIEW_HOOK)

# The team's tools must be installed; continuous integration checks first
TEAM_TOOLS := $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)

tools-check:
	@for tool in $(TEAM_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools present: $(TEAM_TOOLS)"

.PHONY: tools-check

# Simulations of the project's own checks (checks.mk), from a file list and a
# top: four states, cell models without their timing, and the build as well
# as the run held to CHECK_THREADS
CHECK_THREADS ?= 4
CHECK_SIM = $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 -f $(1) --top $(2)
