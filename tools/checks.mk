# VERSIONS
tool_versions = { $(GATESYN) --version; $(LAYPNR) -version; poppy --version; eqcheck --version; } 2>&1

# EQUIVALENCE
# The synthesized netlist is proved against synthesis's word-level reading of the RTL, register by
# register. The checker refuses inputs through a link or in its working folder, so it runs in the
# real build folder with the inputs one folder below.
EQUIVALENCE_LIBS = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
EQUIVALENCE_THREADS ?= 6
EQUIVALENCE_SECONDS ?= 2400

# $(1): the synthesis folder, holding the netlist, words.v and stages/
define prove_equivalence
	cd $(dir $(realpath $(1))) && { \
	  echo "input_paths:"; \
	  echo "  - ['$(notdir $(1))/words.v']"; \
	  echo "  - ['$(notdir $(1))/$(DESIGN_TOP).v']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)')))]"; \
	  echo "registers: paired"; \
	  echo "golden_x: free"; \
	  echo "constants: {test_mode: 0, scan_en: 0}"; \
	  echo "coarse_cells: words"; \
	  echo "clock: ['clk', 'hclk', 'scan_clk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['$(notdir $(1))/stages']"; \
	  echo "budget_wall_s: $(EQUIVALENCE_SECONDS)"; \
	  echo "threads: $(EQUIVALENCE_THREADS)"; \
	  echo "report_json: equivalence.json"; \
	} > equivalence.yaml && eqcheck --config equivalence.yaml > equivalence.log 2>&1; \
	status=$$?; grep -v "search is at work" $(dir $(realpath $(1)))/equivalence.log | tail -3; \
	echo "equivalence: exit $$status"; exit $$status
endef
comma := ,
space := $(subst ,, )

# PRESENCE
tools_present = for tool in $(GATESYN) $(LAYPNR) poppy eqcheck; do \
  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# SIMULATION
# Four-state runs in which every variable starts at X. $(1): file list, $(2): cell and macro models,
# whose modules are never tops, $(3): top, $(4): log, $(5): plusargs
SIMULATION_THREADS ?= 2
simulate = poppy sim -f $(1) $(addprefix -v ,$(2)) --top $(3) --timescale 1ns/1ps \
  --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) $(5) > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# Netlists run at zero delay, without the cells' specify blocks.
simulate_netlist = $(call simulate,$(1),$(2),$(3),$(4),-nospecify $(5))
