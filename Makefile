DESIGN_TOP = mta
LANES     ?= 6
BUILD     ?= build/mta
SDC       ?= constraints/mta_func.sdc
SHIFT_SDC ?= constraints/mta_shift.sdc
# A file list of the RTL, one path a line; left empty, the list comes from design.json.
RTL_LIST  ?=

include tools/tools.mk

SHELL   = /bin/bash
STAMPS  = $(BUILD)/stamps
NETLIST = $(BUILD)/synth/$(DESIGN_TOP).v
FLOW_WORK = $(BUILD)/flow
RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN_TOP)/base
REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN_TOP)/base

# Flops without a scan twin stay unused in repair too; the platform's own list is overwritten here.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_WORK) SDC_FILE=$(SDC) SHIFT_CONSTRAINTS_FILE=$(SHIFT_SDC) SYNTH_NETLIST_FILES=$(NETLIST) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_TOOL_SETTINGS)

FLOW_SCRIPTS = flow/config.mk tools/tools.mk

.PHONY: all synth floorplan place cts route eco final gds images check check-final check-fails clock-report-fails signoff signoff-early versions FORCE
all: place check

# STAMPS
# A stage is redone when the hash of its inputs changes, not when their dates do.
# $(1): stamp, $(2): files, $(3): settings
define update_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) /dev/null; echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# $(1): database, $(2): corner, $(3): report, $(4): further settings
clock_report = DATABASE=$(1) CLOCK_CORNER=$(2) CLOCK_REPORT=$(3) $(4) \
  $(FLOW) run RUN_SCRIPT=flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(2)

# $(1): flow database, $(2): stage name
define export_database
	cp $(RESULTS)/$(1).odb $(BUILD)/$(2).odb
	DATABASE=$(BUILD)/$(2).odb DEF=$(BUILD)/$(2).def $(call run_layout_script,flow/export.tcl,$(BUILD)/logs/$(2)_export.log)
endef

# RTL FILE LIST
# The SRAM models under rtl/models are for simulation; synthesis takes the macros from Liberty.
$(BUILD)/synth/files.f: FORCE
	@mkdir -p $(@D)
	@if [ -z "$(RTL_LIST)" ] && [ ! -f design.json ]; then echo "No design.json: give the file list as RTL_LIST"; exit 1; fi
	@if [ -n "$(RTL_LIST)" ]; then cat $(RTL_LIST); \
	else python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/models/")]'; \
	fi > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(STAMPS)/synth: FORCE $(BUILD)/synth/files.f
	$(call update_stamp,$@,$(BUILD)/synth/files.f $$(cat $(BUILD)/synth/files.f) $(SDC) tools/synth.tcl tools/tools.mk,LANES=$(LANES))

$(BUILD)/synth.done: $(STAMPS)/synth
	mkdir -p $(BUILD)/synth $(BUILD)/logs $(RESULTS)
	$(call synthesize,$(BUILD)/synth/files.f,$(SDC),$(NETLIST),$(BUILD)/synth)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth
	cp $(RESULTS)/1_synth.odb $(BUILD)/synth.odb
	touch $@

synth: $(BUILD)/synth.done

# FLOORPLAN
# Outline, pins, macros, taps, power grid and scan flops; the bump list follows from the grid.
$(STAMPS)/floorplan: FORCE | $(BUILD)/synth.done
	$(call update_stamp,$@,$(STAMPS)/synth $(NETLIST) $(FLOW_SCRIPTS) flow/outline.tcl flow/pins.tcl flow/floorplan.tcl flow/taps.tcl flow/pdn.tcl flow/scan_swap.tcl flow/bumps.tcl flow/export.tcl,)

$(BUILD)/floorplan.done: $(STAMPS)/floorplan
	$(FLOW) do-floorplan
	$(call export_database,2_floorplan,floorplan)
	cp $(RESULTS)/pin_order.txt $(BUILD)/pin_order.txt
	DATABASE=$(BUILD)/floorplan.odb SOURCES=$(BUILD)/power_sources.toml \
	  $(call run_layout_script,flow/bumps.tcl,$(BUILD)/logs/bumps.log)
	touch $@

floorplan: $(BUILD)/floorplan.done

# PLACEMENT
# Global placement, scan stitching by location, repair and detailed placement.
$(STAMPS)/place: FORCE | $(BUILD)/floorplan.done
	$(call update_stamp,$@,$(STAMPS)/floorplan flow/scan_stitch.tcl flow/report_timing.tcl,)

# Setup is repaired once more after detailed placement; the clock tree starts from that result.
$(BUILD)/place.done: $(STAMPS)/place
	$(FLOW) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(call export_database,3_place,place)
	cp $(RESULTS)/scan_chains.txt $(BUILD)/place_scan_chains.txt
	cp $(REPORTS)/place_timing.txt $(BUILD)/place_timing.txt
	touch $@

place: $(BUILD)/place.done

# CLOCK TREE
# The clock report times each corner in a session of its own and fails on a clock without a tree.
# SCAN_ORDER_BY_TREE=1 puts the scan chains in order again after the tree, with horizontal distance
# weighted SCAN_ORDER_HORIZONTAL_WEIGHT times the vertical (flow/scan_order.tcl); it is off, since
# it left more global routing overflow than it saved (runs/route-11.rst). The chains after this stage
# are build/mta/scan_chains.txt, those after placement build/mta/place_scan_chains.txt.
export SCAN_ORDER_BY_TREE          ?= 0
export SCAN_ORDER_HORIZONTAL_WEIGHT ?= 8
$(STAMPS)/cts: FORCE | $(BUILD)/place.done
	$(call update_stamp,$@,$(STAMPS)/place $(SHIFT_SDC) flow/clock_tree.tcl flow/cts_repair.tcl flow/scan_order.tcl flow/modes.tcl flow/clock_report.tcl,$(SCAN_ORDER_BY_TREE) $(SCAN_ORDER_HORIZONTAL_WEIGHT))

$(BUILD)/cts.done: $(STAMPS)/cts
	$(FLOW) do-cts
	$(call export_database,4_cts,cts)
	cp $(REPORTS)/cts_timing.txt $(BUILD)/cts_timing.txt
	cp $(RESULTS)/scan_chains_cts.txt $(BUILD)/scan_chains.txt
	$(call clock_report,$(BUILD)/cts.odb,slow,$(BUILD)/cts_clocks_slow.txt)
	$(call clock_report,$(BUILD)/cts.odb,fast,$(BUILD)/cts_clocks_fast.txt)
	touch $@

cts: $(BUILD)/cts.done

# ROUTING
# Global routing with repair in both modes, detailed routing with antenna repair, and fill cells.
$(STAMPS)/route: FORCE | $(BUILD)/cts.done
	$(call update_stamp,$@,$(STAMPS)/cts flow/global_route.tcl flow/route_timing.tcl,)

$(BUILD)/route.done: $(STAMPS)/route
	$(FLOW) do-route
	$(call export_database,5_route,route)
	cp $(REPORTS)/global_route_timing.txt $(BUILD)/global_route_timing.txt
	cp $(FLOW_WORK)/logs/asap7/$(DESIGN_TOP)/base/5_1_grt.log $(BUILD)/logs/global_route.log
	cp $(FLOW_WORK)/logs/asap7/$(DESIGN_TOP)/base/5_2_route.log $(BUILD)/logs/detailed_route.log
	touch $@

route: $(BUILD)/route.done

# SLVT RECOVERY AND ROUTED REPAIR
# Paths that routing left short of VT_REPAIR_SLACK first take SLVT cells, up to VT_SHARE_LIMIT; then
# SLVT cells with setup slack to spare go back to LVT, down to the target share. Both keep every
# footprint, so no wire changes. Paths still short of ROUTED_SETUP_MARGIN (ps) are then repaired on
# the routed database, with the changed nets routed again. The repair comes last because the
# recovery's swaps move the slack of their neighbours' paths. Clock gates whose enable is still short
# of ROUTED_SETUP_MARGIN take the SLVT gate of their footprint. Drivers of nets over SLEW_SHARE percent
# of the slew limit, with the scan and test case analysis taken off, then take the SLVT cell of their
# footprint: the scan enable tree is slow in both modes once scan_en is no longer a constant. The
# result replaces the flow's routed database, from which the final stage starts.
VT_SHARE_TARGET ?= 25
VT_SLACK_STEPS  ?= 150 100 70 50 35 25 18
VT_SLACK_FLOOR  ?= 5
VT_SHARE_LIMIT  ?= 27
VT_REPAIR_SLACK ?= 3
ROUTED_SETUP_MARGIN  ?= 4
ROUTED_HOLD_MARGIN   ?= 0
ROUTED_REPAIR_ROUNDS ?= 3
SLEW_SHARE ?= 95

$(STAMPS)/eco: FORCE | $(BUILD)/route.done
	$(call update_stamp,$@,$(STAMPS)/route flow/vt_recovery.tcl flow/slow_timing.tcl tools/routed_repair.tcl flow/late_vt.tcl flow/gate_vt.tcl flow/slew_vt.tcl flow/modes.tcl,$(SLEW_SHARE) $(VT_SHARE_TARGET) $(VT_SLACK_STEPS) $(VT_SLACK_FLOOR) $(VT_SHARE_LIMIT) $(VT_REPAIR_SLACK) $(ROUTED_SETUP_MARGIN) $(ROUTED_HOLD_MARGIN) $(ROUTED_REPAIR_ROUNDS))

$(BUILD)/eco.done: $(STAMPS)/eco
	DATABASE_IN=$(BUILD)/route.odb DATABASE_OUT=$(RESULTS)/5_routed.odb VT_SHARE_TARGET=$(VT_SHARE_TARGET) \
	  VT_SLACK_STEPS="$(VT_SLACK_STEPS)" VT_SLACK_FLOOR=$(VT_SLACK_FLOOR) VT_SHARE_LIMIT=$(VT_SHARE_LIMIT) \
	  VT_REPAIR_SLACK=$(VT_REPAIR_SLACK) \
	  $(FLOW) run RUN_SCRIPT=flow/vt_recovery.tcl RUN_LOG_NAME_STEM=vt_recovery > $(BUILD)/logs/vt_recovery.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/vt_recovery.log; exit 1; }
	grep "^vt_recovery:" $(BUILD)/logs/vt_recovery.log
	DATABASE_OUT=$(RESULTS)/5_route.odb ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) \
	  ROUTED_HOLD_MARGIN=$(ROUTED_HOLD_MARGIN) ROUTED_REPAIR_ROUNDS=$(ROUTED_REPAIR_ROUNDS) \
	  $(FLOW) run RUN_SCRIPT=tools/routed_repair.tcl RUN_LOG_NAME_STEM=routed_repair > $(REPAIR_LOG) 2>&1 \
	  || { tail -20 $(REPAIR_LOG); exit 1; }
	grep "^worst slack" $(REPAIR_LOG)
	DATABASE_IN=$(RESULTS)/5_route.odb DATABASE_OUT=$(RESULTS)/5_route.odb ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) \
	  $(FLOW) run RUN_SCRIPT=flow/gate_vt.tcl RUN_LOG_NAME_STEM=gate_vt > $(BUILD)/logs/gate_vt.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/gate_vt.log; exit 1; }
	grep "^gate_vt:" $(BUILD)/logs/gate_vt.log
	DATABASE_IN=$(RESULTS)/5_route.odb DATABASE_OUT=$(RESULTS)/5_route.odb SLEW_SHARE=$(SLEW_SHARE) \
	  $(FLOW) run RUN_SCRIPT=flow/slew_vt.tcl RUN_LOG_NAME_STEM=slew_vt > $(BUILD)/logs/slew_vt.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/slew_vt.log; exit 1; }
	grep "^slew_vt:" $(BUILD)/logs/slew_vt.log
	$(call export_database,5_route,eco)
	touch $@

eco: $(BUILD)/eco.done

# FINAL DATABASE, NETLIST AND GDS
# The DEF is the flow's own, from which the GDS is streamed.
$(STAMPS)/final: FORCE | $(BUILD)/eco.done
	$(call update_stamp,$@,$(STAMPS)/eco flow/supply_rc.tcl flow/final_timing.tcl flow/report_timing.tcl,)

$(BUILD)/final.done: $(STAMPS)/final
	$(FLOW) do-finish
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.def $(BUILD)/final.def
	cp $(RESULTS)/6_final.v $(BUILD)/final.v
	cp $(RESULTS)/6_final.spef $(BUILD)/final.spef
	cp $(REPORTS)/final_timing.txt $(BUILD)/final_timing.txt
	$(call clock_report,$(BUILD)/final.odb,slow,$(BUILD)/final_clocks_slow.txt,SPEF=$(BUILD)/final.spef)
	$(call clock_report,$(BUILD)/final.odb,fast,$(BUILD)/final_clocks_fast.txt,SPEF=$(BUILD)/final.spef)
	$(MAKE) --no-print-directory check-routed $(if $(filter report,$(ROUTED_CHECK)),|| echo "check-routed failed; the build goes on")
	touch $@

final: $(BUILD)/final.done

# ROUTED DESIGN CHECKS
# The flow stops on a router violation or negative slack that signoff/pending does not list, and on
# any unrouted net or supply pin off the grid; with ROUTED_CHECK=report it only reports them. The
# database part runs once for each final database.
ROUTED_CHECK   ?= stop
ROUTED_WORK     = $(BUILD)/routed
ROUTED_REPORT   = $(ROUTED_WORK)/database.txt
ROUTER_LOG      = $(BUILD)/logs/detailed_route.log
REPAIR_LOG      = $(BUILD)/logs/routed_repair.log
ROUTER_DRC      = $(REPORTS)/5_route_drc.rpt
CHECK_ROUTED    = python3 scripts/check_routed.py --design $(DESIGN_TOP) --pending signoff/pending
CHECK_ROUTED_ON = $(CHECK_ROUTED) --router-log $(ROUTER_LOG) --router-log $(REPAIR_LOG) --drc-report $(ROUTER_DRC) --timing $(BUILD)/final_timing.txt

# $(1): database, $(2): report, $(3): log
check_database = mkdir -p $(dir $(2)) && DATABASE=$(1) REPORT=$(2) $(call run_layout_script,flow/check_routed.tcl,$(3))

$(ROUTED_REPORT): $(BUILD)/final.odb flow/check_routed.tcl
	$(call check_database,$<,$@.new,$(ROUTED_WORK)/database.log)
	mv $@.new $@

.PHONY: check-routed check-routed-fails
check-routed: $(ROUTED_REPORT)
	$(CHECK_ROUTED_ON) --database-report $(ROUTED_REPORT)

# The check has to fail on a database with one net's wire, one flop's VDD pin and the VSS terminal
# taken off, on a router log or a routed repair's log that ends with violations, on a DRC report
# with one entry and on
# negative setup slack; it passes with that slack once signoff/pending lists it, and fails on a
# missing report.
ROUTED_BAD = $(ROUTED_WORK)/bad

check-routed-fails: $(ROUTED_REPORT)
	mkdir -p $(ROUTED_BAD)
	DATABASE=$(BUILD)/final.odb BROKEN=$(ROUTED_BAD)/broken.odb \
	  $(call run_layout_script,tests/routed/break_database.tcl,$(ROUTED_BAD)/break.log)
	grep -E "^(wire removed|VDD pin|VSS terminal)" $(ROUTED_BAD)/break.log
	$(call check_database,$(ROUTED_BAD)/broken.odb,$(ROUTED_BAD)/broken.txt,$(ROUTED_BAD)/broken.log)
	$(CHECK_ROUTED_ON) --database-report $(ROUTED_BAD)/broken.txt > $(ROUTED_BAD)/broken.out; test $$? -eq 1
	grep -E "^FAIL 1 of [0-9]+ signal nets unrouted" $(ROUTED_BAD)/broken.out
	grep -E "^FAIL 1 of [0-9]+ cell supply pins" $(ROUTED_BAD)/broken.out
	grep -E "^FAIL supply grid VSS: not connected" $(ROUTED_BAD)/broken.out
	sed -E '$$s/$$/\n[INFO DRT-0199]   Number of violations = 4./' $(ROUTER_LOG) > $(ROUTED_BAD)/router.log
	$(CHECK_ROUTED) --router-log $(ROUTED_BAD)/router.log --drc-report $(ROUTER_DRC) --timing $(BUILD)/final_timing.txt \
	  --database-report $(ROUTED_REPORT); test $$? -eq 1
	sed -E '$$s/$$/\n[INFO DRT-0199]   Number of violations = 2./' $(REPAIR_LOG) > $(ROUTED_BAD)/repair.log
	$(CHECK_ROUTED) --router-log $(ROUTER_LOG) --router-log $(ROUTED_BAD)/repair.log --drc-report $(ROUTER_DRC) \
	  --timing $(BUILD)/final_timing.txt --database-report $(ROUTED_REPORT); test $$? -eq 1
	printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1, 1) - (2, 2) on Layer M3\n' > $(ROUTED_BAD)/drc.rpt
	$(CHECK_ROUTED) --router-log $(ROUTER_LOG) --drc-report $(ROUTED_BAD)/drc.rpt --timing $(BUILD)/final_timing.txt \
	  --database-report $(ROUTED_REPORT); test $$? -eq 1
	sed -E 's/^worst slack max .*/worst slack max -3.5/' $(BUILD)/final_timing.txt > $(ROUTED_BAD)/timing.txt
	$(CHECK_ROUTED) --router-log $(ROUTER_LOG) --drc-report $(ROUTER_DRC) --timing $(ROUTED_BAD)/timing.txt \
	  --database-report $(ROUTED_REPORT); test $$? -eq 1
	{ cat signoff/pending; echo "$(DESIGN_TOP):slack:setup/func/SS   example row"; } > $(ROUTED_BAD)/pending
	python3 scripts/check_routed.py --design $(DESIGN_TOP) --pending $(ROUTED_BAD)/pending --router-log $(ROUTER_LOG) \
	  --drc-report $(ROUTER_DRC) --timing $(ROUTED_BAD)/timing.txt --database-report $(ROUTED_REPORT) | grep "^OPEN worst setup slack"
	$(CHECK_ROUTED_ON) --database-report $(ROUTED_BAD)/missing.txt; test $$? -eq 2
	@echo "check-routed-fails: the check failed on the broken database, the router and repair violations, the DRC entry, the negative slack and the missing report, and took the listed slack as open"

$(BUILD)/gds.done: $(BUILD)/final.done
	$(FLOW) do-gds
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	touch $@

gds: $(BUILD)/gds.done

# PICTURES
# The routed layout without its supply grid, the clock nets over the macros, and the congestion
# estimate; a coarser copy of the clock picture is the one in doc/. OpenROAD draws them, since the
# place and route tool draws no pictures.
OPENROAD ?= openroad
layout_image = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(OPENROAD) -exit -no_splash flow/layout_image.tcl > $(BUILD)/logs/images.log 2>&1 || { tail -20 $(BUILD)/logs/images.log; exit 1; }

images: $(BUILD)/final.done
	mkdir -p $(BUILD)/images
	DEF=$(BUILD)/final.def RESOLUTION=0.2 IMAGE=$(BUILD)/images/final.png CLOCK_IMAGE=$(BUILD)/images/final_clock.png \
	  CONGESTION_IMAGE=$(BUILD)/images/final_congestion.png $(layout_image)
	DEF=$(BUILD)/final.def RESOLUTION=0.4 IMAGE=$(BUILD)/images/final_small.png CLOCK_IMAGE=doc/layout.png \
	  CONGESTION_IMAGE=$(BUILD)/images/final_congestion_small.png $(layout_image)

# CHECKS
CHECK = python3 scripts/check_floorplan.py --config flow/config.mk --netlist $(NETLIST) \
  --pin-order $(BUILD)/pin_order.txt

check: $(BUILD)/place.done
	$(CHECK) --def $(BUILD)/place.def --scan-chains $(BUILD)/place_scan_chains.txt

# The routed design is held to the same targets, its wiring to M1 to M7 too.
check-final: $(BUILD)/final.done
	$(CHECK) --def $(BUILD)/final.def --scan-chains $(BUILD)/scan_chains.txt

# The check has to fail on a macro turned R180 and on a file that is missing.
check-fails: $(BUILD)/place.done
	mkdir -p $(BUILD)/check
	python3 scripts/make_bad_def.py $(BUILD)/place.def $(BUILD)/check/macro_r180.def
	! $(CHECK) --def $(BUILD)/check/macro_r180.def --scan-chains $(BUILD)/place_scan_chains.txt
	! $(CHECK) --def $(BUILD)/check/missing.def --scan-chains $(BUILD)/place_scan_chains.txt
	@echo "check-fails: the check failed on both bad inputs"

# The clock report has to fail on a database without a tree.
clock-report-fails: $(BUILD)/place.done
	mkdir -p $(BUILD)/check
	! $(call clock_report,$(BUILD)/place.odb,slow,$(BUILD)/check/place_clocks.txt)
	@echo "clock-report-fails: the clock report failed on the placed database"

.PHONY: check-vt check-vt-final check-vt-fails xcheck-rtl xcheck-synth xcheck-fails scan-shift scan-shift-fails
CHECKS_WORK = build/checks

# SLVT SHARE
# Standard cells of a netlist, the macros left out: at most 28% of them SLVT.
CHECK_VT = python3 scripts/check_vt.py

check-vt: $(NETLIST)
	$(CHECK_VT) --netlist $(NETLIST)

check-vt-final: $(BUILD)/final.v
	$(CHECK_VT) --netlist $(BUILD)/final.v

# The share check has to fail on the netlist with every RVT cell made SLVT, on a line that it cannot
# parse and on a file that is missing; the first with exit 1, the others as unreadable, with exit 2.
check-vt-fails: $(NETLIST)
	mkdir -p $(CHECKS_WORK)
	sed -E 's/^(\s*\w+_ASAP7_75t_)R(\s)/\1SL\2/' $(NETLIST) > $(CHECKS_WORK)/slvt_heavy.v
	$(CHECK_VT) --netlist $(CHECKS_WORK)/slvt_heavy.v; test $$? -eq 1
	sed '$$i stray text' $(NETLIST) > $(CHECKS_WORK)/stray_line.v
	$(CHECK_VT) --netlist $(CHECKS_WORK)/stray_line.v; test $$? -eq 2
	$(CHECK_VT) --netlist $(CHECKS_WORK)/missing.v; test $$? -eq 2
	@echo "check-vt-fails: the share check failed on all three bad inputs"

# X CHECK
# An idle run after both resets, every flop starting at X, must leave no control output unknown.
# The kit models only its RVT cells; the LVT and SLVT cells are the same logic, so the netlist runs
# from a copy that names every cell RVT.
XCHECK_WORK  = $(CHECKS_WORK)/xcheck
XCHECK_BENCH = tests/xcheck/mta_xcheck_tb.sv
XCHECK_TOP   = mta_xcheck_tb
KIT_MODELS   = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v
DESIGN_FILES = $(shell python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
SRAM_MODELS  = $(filter rtl/models/%,$(DESIGN_FILES))

# $(1): run, $(2): design files, $(3): simulate or simulate_netlist, $(4): plusargs
define xcheck
	mkdir -p $(XCHECK_WORK)
	printf '%s\n' $(2) $(XCHECK_BENCH) > $(XCHECK_WORK)/$(1).f
	$(call $(3),$(XCHECK_WORK)/$(1).f,$(KIT_MODELS),$(XCHECK_TOP),$(XCHECK_WORK)/$(1).log,$(4))
	grep "^xcheck passed" $(XCHECK_WORK)/$(1).log
endef

# scan_out is tied low in the RTL alone; the layout stitches the chains to it.
xcheck-rtl: FORCE
	$(call xcheck,rtl,$(DESIGN_FILES),simulate,+check_scan_out)

xcheck-synth: $(NETLIST)
	mkdir -p $(XCHECK_WORK)
	sed -E 's/^(\s*\w+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' $(NETLIST) > $(XCHECK_WORK)/mta_synth_rvt.v
	$(call xcheck,synth,$(SRAM_MODELS) $(XCHECK_WORK)/mta_synth_rvt.v,simulate_netlist,)

# The X check has to fail on the RTL with the reset of hreadyout taken out of the AHB slave.
xcheck-fails: FORCE
	mkdir -p $(XCHECK_WORK)/bad
	sed '/if (!hresetn) begin/,/end else begin/{/hreadyout <= 1.b1;/d}' rtl/mta_ahb.sv > $(XCHECK_WORK)/bad/mta_ahb.sv
	! cmp -s rtl/mta_ahb.sv $(XCHECK_WORK)/bad/mta_ahb.sv
	printf '%s\n' $(patsubst rtl/mta_ahb.sv,$(XCHECK_WORK)/bad/mta_ahb.sv,$(DESIGN_FILES)) $(XCHECK_BENCH) > $(XCHECK_WORK)/bad.f
	! $(call simulate,$(XCHECK_WORK)/bad.f,$(KIT_MODELS),$(XCHECK_TOP),$(XCHECK_WORK)/bad.log,+check_scan_out)
	grep -m 3 "hreadyout is x after reset" $(XCHECK_WORK)/bad.log
	@echo "xcheck-fails: the X check failed on the RTL without the reset of hreadyout"

# SCAN SHIFT
# A stream shifted through every chain of the routed netlist in test mode must come out of each
# scan_out after as many cycles as the chain file lists flops for it, as sent or inverted. The
# netlist runs from a copy that names every cell RVT, as in the X check.
SCAN_WORK    = $(CHECKS_WORK)/scan
SCAN_BENCH   = tests/scan/mta_scan_tb.sv
SCAN_TOP     = mta_scan_tb
SCAN_SECONDS ?= 600

# $(1): run, $(2): netlist, $(3): chain file; one command, so that a run expected to fail can be negated
define scan_shift
	mkdir -p $(SCAN_WORK) && \
	sed -E 's/^(\s*\w+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' $(2) > $(SCAN_WORK)/$(1)_rvt.v && \
	printf '%s\n' $(SRAM_MODELS) $(SCAN_WORK)/$(1)_rvt.v $(SCAN_BENCH) > $(SCAN_WORK)/$(1).f && \
	( timeout $(SCAN_SECONDS) $(call simulate_netlist,$(SCAN_WORK)/$(1).f,$(KIT_MODELS),$(SCAN_TOP),$(SCAN_WORK)/$(1).log,+scan_chains=$(3)) ) && \
	grep "^chain" $(SCAN_WORK)/$(1).log && \
	grep "^scan shift passed" $(SCAN_WORK)/$(1).log
endef

scan-shift: $(BUILD)/final.v $(BUILD)/scan_chains.txt
	$(call scan_shift,final,$(BUILD)/final.v,$(BUILD)/scan_chains.txt)

# The check has to fail on the netlist with one flop of chain 3 bypassed, the next flop's scan input
# joined to the bypassed flop's own, and on a chain file that is missing.
scan-shift-fails: $(BUILD)/final.v $(BUILD)/scan_chains.txt
	mkdir -p $(SCAN_WORK)
	python3 tests/scan/bypass_flop.py --netlist $(BUILD)/final.v --scan-chains $(BUILD)/scan_chains.txt \
	  --chain 3 --position 700 --output $(SCAN_WORK)/bypassed.v
	! ( $(call scan_shift,bypassed,$(SCAN_WORK)/bypassed.v,$(BUILD)/scan_chains.txt) )
	grep -A1 "^chain  3:" $(SCAN_WORK)/bypassed.log | grep "chain 3 does not shift as"
	rm -f $(SCAN_WORK)/missing.txt
	! ( $(call scan_shift,missing,$(BUILD)/final.v,$(SCAN_WORK)/missing.txt) )
	grep "cannot read the chain file" $(SCAN_WORK)/missing.log
	@echo "scan-shift-fails: the shift check failed on the bypassed flop and on the missing chain file"

# SRAM POWER VIEWS
# The sign-off adds the specification's SRAM powers to the internal power of the SRAMs' Liberty views,
# and the kit's views draw 1.345 pJ at every clock edge whatever the size. The sign-off reads copies
# without the internal_power groups instead, each checked against the kit's view outside them.
SRAM_MACROS      = fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64
SRAM_KIT_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_VIEWS_DIR   = $(BUILD)/views
SRAM_VIEWS       = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS_DIR)/$(macro).lib)
SRAM_VIEW        = python3 scripts/sram_views.py

.PHONY: sram-views sram-views-fails
sram-views: $(SRAM_VIEWS)

$(SRAM_VIEWS_DIR)/%.lib: $(SRAM_KIT_LIBERTY)/%.lib scripts/sram_views.py
	$(SRAM_VIEW) --input $< --output $@

# The view check has to fail on a source without internal power (a written view given as the
# source) and on a view with the clock pin's capacitance changed (exit 1 each).
sram-views-fails: $(SRAM_VIEWS)
	mkdir -p $(CHECKS_WORK)/views
	rm -f $(CHECKS_WORK)/views/no_power.lib
	$(SRAM_VIEW) --input $(SRAM_VIEWS_DIR)/fakeram7_256x32.lib --output $(CHECKS_WORK)/views/no_power.lib; test $$? -eq 1
	test ! -e $(CHECKS_WORK)/views/no_power.lib
	sed 's/capacitance : 0.025;/capacitance : 0.026;/' $(SRAM_VIEWS_DIR)/fakeram7_256x32.lib > $(CHECKS_WORK)/views/changed.lib
	! cmp -s $(SRAM_VIEWS_DIR)/fakeram7_256x32.lib $(CHECKS_WORK)/views/changed.lib
	$(SRAM_VIEW) --check --input $(SRAM_KIT_LIBERTY)/fakeram7_256x32.lib --output $(CHECKS_WORK)/views/changed.lib; test $$? -eq 1
	@echo "sram-views-fails: the view check failed on the source without internal power and on the changed view"

# SIGN-OFF
# The build to GDS, the hand-off views, the whole sign-off, the sustained power run and the own
# checks with their failing inputs. Every step runs even when one before it failed, except that
# nothing runs without a GDS; the summary names each step, and any failure fails the target. The
# routed design check does not stop this build, so that the sign-off still judges the layout; it is
# judged again among the steps. SIGNOFF_VIEWS names the targets of the hand-off views.
SIGNOFF_VIEWS ?= handoff
SIGNOFF_STEPS = signoff-run power-sustained sram-views-fails ir-check ir-check-fails check-routed check-routed-fails check-final check-fails \
  clock-report-fails check-vt-final check-vt-fails xcheck-rtl xcheck-synth xcheck-fails scan-shift scan-shift-fails \
  equivalence equivalence-fails virus-ratio virus-ratio-fails ir-maps ir-maps-fails latency-moves bench-directed latency-sweep sustain-sweep latency-steps \
  handoff-check handoff-check-fails pin-order-check pin-order-check-fails

.PHONY: signoff-run
signoff:
	@passed=(); failed=(); steps="$(SIGNOFF_VIEWS) $(SIGNOFF_STEPS)"; \
	echo "=== signoff: gds"; \
	if $(MAKE) --no-print-directory gds ROUTED_CHECK=report; then passed+=(gds); else failed+=(gds); skipped=$$steps; steps=; fi; \
	for step in $$steps; do \
	  echo "=== signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed+=($$step); else failed+=($$step); fi; \
	done; \
	echo "signoff: passed: $${passed[*]:-none}"; \
	echo "signoff: failed: $${failed[*]:-none}"; \
	[ -z "$${skipped:-}" ] || echo "signoff: not run without a GDS:" $$skipped; \
	echo "signoff: $${#passed[@]} passed, $${#failed[@]} failed"; \
	[ $${#failed[@]} -eq 0 ] && [ -z "$${skipped:-}" ]

# The whole sign-off peaked near 36 GB at four jobs with 139,000 routed cells; at 170,000 it takes
# three, to stay inside the machine's 48 GB.
SIGNOFF_RUN_CORES ?= 3

# SIGNOFF_RUN_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_RUN_FLAGS ?=

signoff-run: $(BUILD)/gds.done $(SRAM_VIEWS)
	signoff run signoff/$(DESIGN_TOP).toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_RUN_FLAGS)

signoff_early = signoff run signoff/$(DESIGN_TOP).toml --early $(BUILD)/place.def -j $(SIGNOFF_CORES) \
  --out build/signoff/$(DESIGN_TOP).early

signoff-early: $(BUILD)/place.done $(SRAM_VIEWS)
	$(signoff_early)

# CI starts this beside the flow once the design is placed. It names no stage, since two makes
# would otherwise hash the same stage inputs at once.
ci-early: $(SRAM_VIEWS)
	test -f $(BUILD)/place.done
	$(signoff_early)

versions:
	@$(tool_versions)

# LATENCY WITH MOVED RESULTS
# The bench's moves_latency run moves every lane's last result of a full crossing back into the
# crossing before, in three shapes of legal traffic, and fails where that crossing's latency exceeds
# 128 cycles (design review R25). It stays out of the sign-off's bench, whose twelve runs are all in
# use; CI and make signoff run it.
.PHONY: latency-moves
LATENCY_WORK   = $(CHECKS_WORK)/latency
BENCH_MODELS   = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) tests/models/fakeram7_256x32.sv
BENCH_FILES    = $(shell python3 -c 'import json; b = json.load(open("design.json"))["bench"]; \
  [print("+incdir+" + f) for f in b["inc"]]; [print(f) for f in b["files"]]')

latency-moves: FORCE
	mkdir -p $(LATENCY_WORK)
	printf '%s\n' $(DESIGN_FILES) $(BENCH_FILES) > $(LATENCY_WORK)/bench.f
	$(call simulate,$(LATENCY_WORK)/bench.f,$(BENCH_MODELS),mta_tb,$(LATENCY_WORK)/moves_latency.log,+test=moves_latency +seed=1)
	grep -E "^(FIGURE moves_latency|BENCH note: .*out_last of N)" $(LATENCY_WORK)/moves_latency.log
	tail -1 $(LATENCY_WORK)/moves_latency.log | grep -qx "BENCH PASS"

# DIRECTED FAULT RUNS
# Eleven bench runs at six and at three lanes: legal bursts that must lose no stub, F = 35 in every lane
# without a refused bx_start, crossing numbers and moves around refused frames, a stop with a quick
# restart, late bursts of one lane (headers in the frame's last two cycles, then five written worst
# shapes, each in a run of its own), seeded random traffic without contention, the last two held to
# the latency budget, two short frames after a queue that the direct feed emptied, whose next
# crossing must find that queue empty, stubs without a header still queued when the reader
# finishes their crossing, F = 35 with gaps in one lane and at drawn places in every lane, and F = 35
# with repeated stubs, in one lane that sends four stations of slot 2 again in the frame's last cycle
# and in the drawn crossings filled to 32 stubs a lane with repeats and stubs without a candidate.
# None of the last three may refuse a bx_start.
# Every run goes on after a failure, prints one line, and must end in BENCH PASS.
.PHONY: bench-directed
DIRECTED_WORK  = $(CHECKS_WORK)/directed
DIRECTED_TESTS = queue_drops sustain_35 refused_numbering quick_restart drain_wait latency_random short_frames headerless_tail \
  sustain_gaps repeats_written sustain_repeats
DIRECTED_LANES = 6 3

# The sign-off's bench keeps the block's parameters. Runs at another size take the instance with
# LANES from tests/cases/mta_dut_lanes.svh, ahead of the bench in their file list.
bench-directed: FORCE
	mkdir -p $(DIRECTED_WORK)
	printf '%s\n' $(DESIGN_FILES) $(BENCH_FILES) > $(DIRECTED_WORK)/bench.f
	printf '%s\n' tests/cases/mta_dut_lanes.svh $(DESIGN_FILES) $(BENCH_FILES) > $(DIRECTED_WORK)/bench_lanes.f
	@failed=0; \
	$(foreach test,$(DIRECTED_TESTS),$(foreach lanes,$(DIRECTED_LANES),\
	  log=$(DIRECTED_WORK)/$(test)_$(lanes).log; start=$$(date +%s); \
	  ( $(call simulate,$(DIRECTED_WORK)/$(if $(filter 6,$(lanes)),bench.f,bench_lanes.f),$(BENCH_MODELS),mta_tb,$$log,+define+MTA_LANES=$(lanes) +test=$(test) +seed=1) ) > /dev/null; \
	  result=$$(tail -1 $$log 2> /dev/null); \
	  echo "bench-directed: $(test) at $(lanes) lanes: $${result:-no log} ($$(( $$(date +%s) - start )) s)"; \
	  [ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1));)) \
	echo "bench-directed: $$failed of $(words $(DIRECTED_TESTS) $(DIRECTED_TESTS)) runs failed"; \
	[ $$failed -eq 0 ]

# SEED SWEEPS
# latency_random over many seeds at six and three lanes, every run held to the latency budget, and
# sustain_gaps and sustain_repeats, whose drawn crossings put every lane at F = 35 with headers late
# in the frame, the second with repeated stubs and stubs without a candidate too, held to no refused
# bx_start. Every run must pass, and each test's summary gives its worst crossing. Each run takes
# one or two seconds.
.PHONY: latency-sweep sustain-sweep
SWEEP_WORK  = $(CHECKS_WORK)/sweep
SWEEP_SEEDS ?= 200
SUSTAIN_SEEDS ?= 32

# Every test runs even when one before it failed. $(1): tests, $(2): seeds
define seed_sweep
	mkdir -p $(SWEEP_WORK)
	printf '%s\n' $(DESIGN_FILES) $(BENCH_FILES) > $(SWEEP_WORK)/bench.f
	printf '%s\n' tests/cases/mta_dut_lanes.svh $(DESIGN_FILES) $(BENCH_FILES) > $(SWEEP_WORK)/bench_lanes.f
	@all_failed=0; \
	for test in $(1); do \
	  failed=0; worst=0; \
	  for lanes in 6 3; do \
	    list=$(SWEEP_WORK)/bench.f; [ $$lanes = 6 ] || list=$(SWEEP_WORK)/bench_lanes.f; \
	    for seed in $$(seq 1 $(2)); do \
	      log=$(SWEEP_WORK)/$${test}_$${lanes}_$$seed.log; \
	      ( $(call simulate,$$list,$(BENCH_MODELS),mta_tb,$$log,+define+MTA_LANES=$$lanes +test=$$test +seed=$$seed) ) > /dev/null; \
	      cycles=$$(sed -n 's/^FIGURE latency_cycles //p' $$log | tail -1); \
	      if [ "$$(tail -1 $$log 2> /dev/null)" != "BENCH PASS" ] || [ -z "$$cycles" ]; then \
	        echo "$$test: seed $$seed at $$lanes lanes: $$(tail -1 $$log 2> /dev/null)"; failed=$$((failed + 1)); \
	      fi; \
	      if [ -n "$$cycles" ] && [ $$cycles -gt $$worst ]; then worst=$$cycles; fi; \
	    done; \
	  done; \
	  echo "$$test: $$failed of $$((2 * $(2))) runs failed, worst crossing $$worst cycles"; \
	  all_failed=$$((all_failed + failed)); \
	done; \
	[ $$all_failed -eq 0 ]
endef

latency-sweep: FORCE
	$(call seed_sweep,latency_random,$(SWEEP_SEEDS))

sustain-sweep: FORCE
	$(call seed_sweep,sustain_gaps sustain_repeats,$(SUSTAIN_SEEDS))

# LATENCY BUDGET STEPS
# sparse_full with the latency probe: the steps of the specification's latency budget for each
# measured crossing, from the event lines that the probe prints.
.PHONY: latency-steps
latency-steps: FORCE
	mkdir -p $(LATENCY_WORK)
	printf '%s\n' $(DESIGN_FILES) $(BENCH_FILES) > $(LATENCY_WORK)/bench.f
	$(call simulate,$(LATENCY_WORK)/bench.f,$(BENCH_MODELS),mta_tb,$(LATENCY_WORK)/sparse_full_probe.log,+define+LATENCY_PROBE +test=sparse_full +seed=1)
	python3 scripts/latency_steps.py $(LATENCY_WORK)/sparse_full_probe.log

# POWER VIRUS
# The virus's vectors follow the synthesized netlist and are committed, since the bench reads them.
# The whole sign-off measures the virus; the sustained run is measured by a configuration of its own.
.PHONY: virus power-sustained virus-ratio virus-ratio-fails ir-maps ir-maps-fails
VIRUS_VECTORS   = tests/cases/mta_virus_vectors.svh
POWER_VIRUS     ?= build/signoff/$(DESIGN_TOP)
POWER_SUSTAINED ?= build/signoff/$(DESIGN_TOP)-sustained
POWER_CORES     ?= 2
VIRUS_RATIO     = python3 scripts/check_virus_ratio.py

virus: $(NETLIST)
	python3 scripts/power_virus.py --netlist $(NETLIST) --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --output $(VIRUS_VECTORS) --report $(BUILD)/virus/loads.txt

power-sustained: $(SRAM_VIEWS)
	signoff run signoff/$(DESIGN_TOP)-sustained.toml --only power,ir -j $(POWER_CORES) --out $(POWER_SUSTAINED)

virus-ratio:
	$(VIRUS_RATIO) --virus $(POWER_VIRUS) --sustained $(POWER_SUSTAINED)

# The ratio check has to fail on a virus run whose standard cells draw what the sustained run's do
# (exit 1), on the two runs swapped and on a folder without a report (exit 2). The weak virus keeps
# the virus run's report and workload, with the sustained run's instance table and figures.
virus-ratio-fails:
	mkdir -p $(CHECKS_WORK)/ratio/empty $(CHECKS_WORK)/ratio/weak/power $(CHECKS_WORK)/ratio/weak/activity
	cp $(POWER_SUSTAINED)/power/instances.tsv $(CHECKS_WORK)/ratio/weak/power/
	cp $(POWER_VIRUS)/activity/run.log.cmd $(CHECKS_WORK)/ratio/weak/activity/
	python3 -c 'import json, sys; v, s = (json.load(open(f + "/report.json")) for f in sys.argv[1:3]); \
	  p, q = v["checks"]["power"].get("figures", {}), s["checks"]["power"].get("figures", {}); \
	  "power_mw" in p and p["power_mw"].update(value=p["macro_power_mw"]["value"] + q["power_mw"]["value"] - q["macro_power_mw"]["value"]); \
	  json.dump(v, open(sys.argv[3], "w"))' $(POWER_VIRUS) $(POWER_SUSTAINED) $(CHECKS_WORK)/ratio/weak/report.json
	$(VIRUS_RATIO) --virus $(CHECKS_WORK)/ratio/weak --sustained $(POWER_SUSTAINED); test $$? -eq 1
	$(VIRUS_RATIO) --virus $(POWER_SUSTAINED) --sustained $(POWER_VIRUS); test $$? -eq 2
	$(VIRUS_RATIO) --virus $(CHECKS_WORK)/ratio/empty --sustained $(POWER_SUSTAINED); test $$? -eq 2
	@echo "virus-ratio-fails: the ratio check failed on the weak virus, the swapped runs and the empty folder"

# Maps of the supply drop for both workloads. The sign-off runs no IR analysis with the limits' SRAM
# powers, so the maps come from the drop estimate, cells at each run's instance powers.
IR_MAP = python3 scripts/ir_map.py --def $(BUILD)/final.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
  --bumps signoff/$(DESIGN_TOP).bumps.toml --output doc

ir-maps:
	python3 -c 'import matplotlib' 2>/dev/null || python3 -m pip install --quiet matplotlib
	$(MAKE) --no-print-directory ir-estimate IR_POWERS=$(POWER_VIRUS)/power/instances.tsv IR_OUT=$(BUILD)/ir-virus
	$(IR_MAP) --estimate $(BUILD)/ir-virus --workload "virus run" --name virus
	$(MAKE) --no-print-directory ir-estimate IR_POWERS=$(POWER_SUSTAINED)/power/instances.tsv IR_OUT=$(BUILD)/ir-sustained
	$(IR_MAP) --estimate $(BUILD)/ir-sustained --workload "sustained run" --name sustained

# The map has to fail on a folder without its voltage files.
ir-maps-fails:
	mkdir -p $(CHECKS_WORK)/ratio/empty
	! $(IR_MAP) --run $(CHECKS_WORK)/ratio/empty --name empty
	! $(IR_MAP) --estimate $(CHECKS_WORK)/ratio/empty --name empty
	@echo "ir-maps-fails: the map failed on folders without a report or an estimate"

FORCE:

# CONTINUOUS INTEGRATION
# The bench, its coverage and mutants on the RTL, and the early sign-off of the placed design, run
# beside the flow at full size, which stops on routing faults and negative slack (check-routed).
# The floorplan check, legal placement of the routed design, equivalence of the routed netlist with
# the RTL and the own checks of the netlists follow, each with its failing inputs. .ci/run pins the
# thread counts.
SIGNOFF_CORES  ?= 8
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

.PHONY: test ci-flow ci-early ci-own-checks ci-placement bumps equivalence tools-present
test: $(SRAM_VIEWS)
	signoff run signoff/$(DESIGN_TOP).toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/$(DESIGN_TOP).function

ci-flow: $(BUILD)/gds.done check-final

# Own checks of the netlists, each with the target that shows it failing on a bad input.
OWN_CHECKS = check-vt check-vt-final check-vt-fails xcheck-rtl xcheck-synth xcheck-fails \
  scan-shift scan-shift-fails clock-report-fails

ci-own-checks: $(BUILD)/gds.done
	$(MAKE) --no-print-directory $(OWN_CHECKS)

# Macros and cells of the routed design on legal sites, inside the die and near a tap. Routing and
# slack are left to check-routed, which the flow runs, and to the whole sign-off.
ci-placement: $(BUILD)/gds.done $(SRAM_VIEWS)
	signoff run signoff/$(DESIGN_TOP).toml --only placement -j $(SIGNOFF_CORES) --out build/signoff/$(DESIGN_TOP).placement

# The bump list follows the outline. It is committed, since the sign-off configuration reads it;
# the sign-off's rebuilt check compares it with the one that the floorplan writes.
bumps: $(BUILD)/floorplan.done
	cp $(BUILD)/power_sources.toml signoff/$(DESIGN_TOP).bumps.toml

# SUPPLY DROP ESTIMATE
# A static drop on the routed grid that takes a minute, to judge a grid change before a sign-off
# run. Cells take the power of a sign-off power run where one is named (its instances.tsv), or else
# share IR_CELL_WATTS by area. SRAMs take the specification's powers, with the Liberty power of the
# named run added on top where IR_MACRO_ADDED is 1.
IR_POWERS      ?=
IR_CELL_WATTS  ?= 0.040
IR_MACRO_ADDED ?= 0
IR_MACRO_MW     = fakeram7_256x32 1.2 fakeregfile_32x46 0.6 fakeregfile_64x64 1.5
IR_OUT         ?= $(BUILD)/ir
IR_UNITS_LIB    = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

.PHONY: ir-estimate
ir-estimate: $(BUILD)/route.done
	mkdir -p $(IR_OUT)
	DATABASE=$(BUILD)/route.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIB_FILES=$(IR_UNITS_LIB) \
	  POWERS=$(IR_POWERS) CELL_WATTS=$(IR_CELL_WATTS) MACRO_ADDED=$(IR_MACRO_ADDED) MACRO_MW="$(IR_MACRO_MW)" \
	  SOURCES=$(BUILD)/power_sources.toml OUT=$(IR_OUT) \
	  $(call run_layout_script,flow/ir_estimate.tcl,$(IR_OUT)/estimate.log)
	grep -E "^Powers|^Net |Worstcase IR drop|Percentage drop" $(IR_OUT)/estimate.log

# SUPPLY DROP CHECK
# The sign-off refuses the limits' SRAM powers, so the estimate judges the drop in its place: cells at
# the virus run's instance powers, SRAMs at the specification's, against the limits' ir_drop_pct.
IR_CHECK = python3 scripts/check_ir.py --limits signoff/$(DESIGN_TOP).limits.toml

.PHONY: ir-check ir-check-fails
ir-check:
	$(MAKE) --no-print-directory ir-estimate IR_POWERS=$(POWER_VIRUS)/power/instances.tsv IR_MACRO_ADDED=0
	$(IR_CHECK) --workload --log $(BUILD)/ir/estimate.log

# The check has to fail on 400 mW of cells spread by area (exit 1), on that estimate judged as a
# workload's (exit 2) and on a log without its VSS report (exit 2).
ir-check-fails:
	mkdir -p $(CHECKS_WORK)/ir
	$(MAKE) --no-print-directory ir-estimate IR_POWERS= IR_CELL_WATTS=0.400 IR_MACRO_ADDED=0
	cp $(BUILD)/ir/estimate.log $(CHECKS_WORK)/ir/heavy.log
	$(IR_CHECK) --log $(CHECKS_WORK)/ir/heavy.log; test $$? -eq 1
	$(IR_CHECK) --workload --log $(CHECKS_WORK)/ir/heavy.log; test $$? -eq 2
	sed '/^Net *: VSS/,$$d' $(CHECKS_WORK)/ir/heavy.log > $(CHECKS_WORK)/ir/no_vss.log
	$(IR_CHECK) --log $(CHECKS_WORK)/ir/no_vss.log; test $$? -eq 2
	@echo "ir-check-fails: the drop check failed on the heavy cells, the spread powers and the missing rail"

# EQUIVALENCE
# The flow's last netlist, routed and with the scan chains stitched, against the RTL. It takes the
# files of a finished flow and redoes no stage.
.PHONY: equivalence-fails
EQUIVALENCE_WORK = $(BUILD)/equivalence
EQUIVALENCE_INPUTS = $(BUILD)/final.v $(BUILD)/synth/files.f $(BUILD)/synth/stages

equivalence: $(EQUIVALENCE_INPUTS)
	$(call prove_equivalence,$(BUILD)/final.v,final)

# The check has to find the netlist different from the RTL with the AND-OR gate in front of the
# register of out_data[3] made an OR-AND gate, and name that port.
EQUIVALENCE_BROKEN = $(EQUIVALENCE_WORK)/swapped_gate.v

equivalence-fails: $(EQUIVALENCE_INPUTS)
	mkdir -p $(EQUIVALENCE_WORK)
	python3 tests/equivalence/swap_gate.py --netlist $(BUILD)/final.v --register 'u_output.out_data[3]$$_DFF_P_' \
	  --from AO221 --to OA221x2_ASAP7_75t_R --output $(EQUIVALENCE_BROKEN)
	( $(call prove_equivalence,$(EQUIVALENCE_BROKEN),swapped_gate) ); test $$? -eq 1
	grep -x "differs at: out_data\[3\]" $(EQUIVALENCE_WORK)/swapped_gate/result.txt
	@echo "equivalence-fails: the check found the netlist with the swapped gate different from the RTL at out_data[3]"

tools-present:
	@$(tools_present)

# HAND-OFF
# The views that the processor top takes from the routed block: database, GDS, abstract, timing
# models at SS, TT and FF, netlist, parasitics and the constraints of both modes, with a manifest.
# They are made from the final stage and redo none.
.PHONY: handoff handoff-check handoff-check-fails pin-order pin-order-check pin-order-check-fails
HANDOFF        = $(BUILD)/handoff
HANDOFF_WORK   = $(BUILD)/handoff_work
HANDOFF_MODES  = func shift
HANDOFF_CORNERS = ss tt ff
HANDOFF_THREADS ?= 2
HANDOFF_VIEWS  = $(addprefix $(HANDOFF)/$(DESIGN_TOP),.odb .def .gds .lef .v .spef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_TOP)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN_TOP)_$(mode).sdc)
RUN_NAME ?= $(shell awk -F, '$$2 == "final" { run = $$1 } END { print run }' runs/runs.csv)

# Cell and SRAM Liberty of one corner; $(1): SS, TT or FF. The SRAMs have one typical view.
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(LIBERTY_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(foreach macro,fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64,$(LIBERTY_DIR)/$(macro).lib)
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

handoff: $(HANDOFF)/manifest.txt

# Copies of the final stage; ASAP7's extraction rules hold one RC model, so one SPEF serves every corner.
$(HANDOFF)/$(DESIGN_TOP).%: $(BUILD)/final.done
	mkdir -p $(@D)
	cp $(BUILD)/final.$* $@

$(HANDOFF)/$(DESIGN_TOP).gds: $(BUILD)/gds.done
	mkdir -p $(@D)
	cp $(BUILD)/final.gds $@

$(HANDOFF)/$(DESIGN_TOP).lef: $(BUILD)/final.done flow/abstract.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	THREADS=$(HANDOFF_THREADS) DATABASE=$(BUILD)/final.odb LEF=$@ $(call run_layout_script,flow/abstract.tcl,$(HANDOFF_WORK)/abstract.log)

# The timing models read the functional constraints without set_driving_cell.
$(HANDOFF_WORK)/$(DESIGN_TOP)_func_views.sdc: $(SDC)
	mkdir -p $(@D)
	sed '/^\s*set_driving_cell\b/d' $(SDC) > $@
	! grep -n set_driving_cell $@

$(HANDOFF)/$(DESIGN_TOP)_%.lib: $(BUILD)/final.done flow/timing_model.tcl $(HANDOFF_WORK)/$(DESIGN_TOP)_func_views.sdc
	mkdir -p $(@D)
	THREADS=$(HANDOFF_THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIB_FILES="$(call corner_libs,$(call upper,$*))" \
	  DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef CONSTRAINTS=$(HANDOFF_WORK)/$(DESIGN_TOP)_func_views.sdc \
	  DESIGN=$(DESIGN_TOP) LIBRARY=$(DESIGN_TOP)_$* LIBERTY=$@ \
	  $(call run_layout_script,flow/timing_model.tcl,$(HANDOFF_WORK)/timing_model_$*.log)
	grep "^worst slack" $(HANDOFF_WORK)/timing_model_$*.log

# Each mode's constraints as the routed block is timed, with nothing sourced.
$(HANDOFF)/$(DESIGN_TOP)_%.sdc: $(BUILD)/final.done flow/mode_sdc.tcl constraints/$(DESIGN_TOP)_%.sdc
	mkdir -p $(@D) $(HANDOFF_WORK)
	THREADS=$(HANDOFF_THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIB_FILES="$(call corner_libs,SS)" \
	  DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef CONSTRAINTS=constraints/$(DESIGN_TOP)_$*.sdc SDC_OUT=$@ \
	  $(call run_layout_script,flow/mode_sdc.tcl,$(HANDOFF_WORK)/mode_sdc_$*.log)
	! grep -nE '^\s*source\b' $@
	grep -q "^set_input_delay" $@

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --run $(RUN_NAME) --stamp $(STAMPS)/final \
	  $(foreach view,$(HANDOFF_VIEWS),--view $(notdir $(view))=$(if $(filter %.gds,$(view)),gds,$(if $(filter %.lef %.lib %.sdc,$(view)),handoff,final))) \
	  --output $@


# OWN CHECK OF THE VIEWS
# The abstract against the routed DEF, and the slow model's setup and hold at each input against
# the hand-off netlist timed with its SPEF in the open timer, within HANDOFF_TOLERANCE_PS. The two
# timers read AO32x1 arcs into the bus-clock registers differently, by 5.5 ps at the slews of
# route-5, so the tolerance is 6 ps. At the slower input slews of release 1.2 they differ by up
# to 17.4 ps, and the check fails there (integration notes, Own check of the views).
STA ?= sta
HANDOFF_TOLERANCE_PS ?= 6
# rst_n is bounded by set_max_delay -ignore_clock_latency. The model turns that into an ordinary
# setup check to clk from the clock port, the clock latency counted, and has none to hclk; its
# figures are printed beside the netlist's and not compared.
RESET_REASON = set_max_delay -ignore_clock_latency in the constraints, a setup check after the clock latency in the model
CHECK_HANDOFF = python3 scripts/check_handoff.py --def $(BUILD)/final.def --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
  --exempt 'rst_n:clk:setup=$(RESET_REASON)' --exempt 'rst_n:hclk:setup=$(RESET_REASON)'

$(HANDOFF_WORK)/port_timing_ss.txt: $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF)/$(DESIGN_TOP).spef flow/port_timing.tcl \
  $(HANDOFF_WORK)/$(DESIGN_TOP)_func_views.sdc
	LIB_FILES="$(call corner_libs,SS)" NETLIST=$(HANDOFF)/$(DESIGN_TOP).v DESIGN=$(DESIGN_TOP) \
	  CONSTRAINTS=$(HANDOFF_WORK)/$(DESIGN_TOP)_func_views.sdc SPEF=$(HANDOFF)/$(DESIGN_TOP).spef PORT_TIMING=$@.new \
	  $(STA) -threads $(HANDOFF_THREADS) -exit flow/port_timing.tcl > $(HANDOFF_WORK)/port_timing_ss.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/port_timing_ss.log; exit 1; }
	mv $@.new $@

# Each mode's hand-off constraints, read back alone in the open timer at SS and FF.
READBACKS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(HANDOFF_WORK)/readback_$(mode)_$(corner).txt))

# $(1): constraints, $(2): corner, $(3): report; one command, so that a run expected to fail can be negated
define read_back
	rm -f $(3) && LIB_FILES="$(call corner_libs,$(call upper,$(2)))" NETLIST=$(HANDOFF)/$(DESIGN_TOP).v \
	  DESIGN=$(DESIGN_TOP) SDC=$(1) SPEF=$(HANDOFF)/$(DESIGN_TOP).spef REPORT=$(3).new \
	  $(STA) -threads $(HANDOFF_THREADS) -exit flow/sdc_readback.tcl > $(3:.txt=.log) 2>&1 && \
	! grep -n "^Error" $(3:.txt=.log) && mv $(3).new $(3)
endef

$(HANDOFF_WORK)/readback_%.txt: $(HANDOFF)/manifest.txt flow/sdc_readback.tcl
	$(call read_back,$(HANDOFF)/$(DESIGN_TOP)_$(word 1,$(subst _, ,$*)).sdc,$(word 2,$(subst _, ,$*)),$@)

handoff-check: $(HANDOFF)/manifest.txt $(HANDOFF_WORK)/port_timing_ss.txt $(READBACKS)
	$(CHECK_HANDOFF) --lef $(HANDOFF)/$(DESIGN_TOP).lef --liberty $(HANDOFF)/$(DESIGN_TOP)_ss.lib \
	  --port-timing $(HANDOFF_WORK)/port_timing_ss.txt
	grep -H slack $(READBACKS)

# The check has to fail on the abstract with one pin moved by half a micron and on the model with
# one setup check 10 ps larger (exit 1), and on a missing abstract and a model cut short (exit 2).
# The read-back has to fail on constraints that need the sign-off helper.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-check-fails: $(HANDOFF)/manifest.txt $(HANDOFF_WORK)/port_timing_ss.txt
	mkdir -p $(HANDOFF_BAD)
	python3 tests/handoff/break_view.py --input $(HANDOFF)/$(DESIGN_TOP).lef --move-pin 'cand_data[7]' \
	  --output $(HANDOFF_BAD)/moved_pin.lef
	python3 tests/handoff/break_view.py --input $(HANDOFF)/$(DESIGN_TOP)_ss.lib --change-check bx_start \
	  --output $(HANDOFF_BAD)/changed_check.lib
	head -c 200000 $(HANDOFF)/$(DESIGN_TOP)_ss.lib > $(HANDOFF_BAD)/cut_short.lib
	rm -f $(HANDOFF_BAD)/missing.lef
	$(CHECK_HANDOFF) --lef $(HANDOFF_BAD)/moved_pin.lef --liberty $(HANDOFF)/$(DESIGN_TOP)_ss.lib \
	  --port-timing $(HANDOFF_WORK)/port_timing_ss.txt > $(HANDOFF_BAD)/moved_pin.txt; test $$? -eq 1
	grep "fault: pin cand_data\[7\]: LEF shape" $(HANDOFF_BAD)/moved_pin.txt
	$(CHECK_HANDOFF) --lef $(HANDOFF)/$(DESIGN_TOP).lef --liberty $(HANDOFF_BAD)/changed_check.lib \
	  --port-timing $(HANDOFF_WORK)/port_timing_ss.txt > $(HANDOFF_BAD)/changed_check.txt; test $$? -eq 1
	grep "fault: bx_start clk setup" $(HANDOFF_BAD)/changed_check.txt
	$(CHECK_HANDOFF) --lef $(HANDOFF_BAD)/missing.lef --liberty $(HANDOFF)/$(DESIGN_TOP)_ss.lib \
	  --port-timing $(HANDOFF_WORK)/port_timing_ss.txt; test $$? -eq 2
	$(CHECK_HANDOFF) --lef $(HANDOFF)/$(DESIGN_TOP).lef --liberty $(HANDOFF_BAD)/cut_short.lib \
	  --port-timing $(HANDOFF_WORK)/port_timing_ss.txt; test $$? -eq 2
	sed '/^source /d' $(SDC) > $(HANDOFF_BAD)/helper_left_out.sdc
	! ( $(call read_back,$(HANDOFF_BAD)/helper_left_out.sdc,ss,$(HANDOFF_BAD)/readback.txt) )
	grep -m 1 "at_mean_arrival" $(HANDOFF_BAD)/readback.log
	@echo "handoff-check-fails: the check failed on the moved pin, the changed check, the missing abstract and the cut model;"
	@echo "the read-back failed on the functional constraints without their helper"

# PIN ORDER
# The pin list for the processor top is committed; it names the run whose routed DEF it follows.
PIN_ORDER = doc/$(DESIGN_TOP)_pin_order.csv
PIN_ORDER_MADE = python3 scripts/pin_order.py --def $(BUILD)/final.def --run $(RUN_NAME)

pin-order: $(BUILD)/final.done
	$(PIN_ORDER_MADE) --output $(PIN_ORDER)

pin-order-check: $(BUILD)/final.done
	mkdir -p $(HANDOFF_WORK)
	$(PIN_ORDER_MADE) --output $(HANDOFF_WORK)/pin_order.csv
	diff $(PIN_ORDER) $(HANDOFF_WORK)/pin_order.csv

# The comparison has to fail on the list with two neighbours of the west edge swapped, and the
# generator on a DEF that is missing (exit 2).
pin-order-check-fails: $(BUILD)/final.done
	mkdir -p $(HANDOFF_WORK)
	$(PIN_ORDER_MADE) --output $(HANDOFF_WORK)/pin_order.csv
	sed -e 's/^west,5,/west,X,/' -e 's/^west,6,/west,5,/' -e 's/^west,X,/west,6,/' $(PIN_ORDER) > $(HANDOFF_WORK)/swapped.csv
	! diff -q $(HANDOFF_WORK)/swapped.csv $(HANDOFF_WORK)/pin_order.csv
	rm -f $(HANDOFF_WORK)/missing.def
	python3 scripts/pin_order.py --def $(HANDOFF_WORK)/missing.def --run $(RUN_NAME) --output $(HANDOFF_WORK)/missing.csv; \
	  test $$? -eq 2
	@echo "pin-order-check-fails: the comparison failed on the swapped pins and the generator on the missing DEF"
