# TOOLS
GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr

# The flow's steps run on the place and route tool, which takes OpenROAD's commands.
FLOW_TOOL_SETTINGS = OPENROAD_EXE=$(LAYPNR)

# SYNTHESIS
# $(1): file list, $(2): constraints, $(3): netlist, $(4): report folder
synthesize = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DESIGN_TOP=$(DESIGN_TOP) \
  SYNTH_FILE_LIST=$(1) SYNTH_SDC=$(2) SYNTH_NETLIST=$(3) SYNTH_REPORTS=$(4) \
  SYNTH_PARAMETERS="LANES $(LANES)" \
  $(GATESYN) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }

# LAYOUT SCRIPTS OUTSIDE THE FLOW
# $(1): script, $(2): log; variables go in front
run_layout_script = $(LAYPNR) -exit -no_splash $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Versions, presence, equivalence and simulation live apart, so that a change there redoes no layout stage.
include tools/checks.mk
