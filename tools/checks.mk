# VERSIONS
tool_versions = { $(GATESYN) --version; $(LAYPNR) -version; poppy --version; eqcheck --version; } 2>&1

# EQUIVALENCE
# A netlist is proved against a word-level reading of the RTL, the SRAMs compared at their pins and
# the synthesis stages as hints. scan_en is held low, and scan_out, which the RTL ties low and the
# layout stitches to the chains, is taken off both designs. The checker refuses inputs through a
# link or in its working folder, so each run has a real folder with the inputs one folder below.
# An x of the RTL may take any value in the netlist (golden_x: dont_care): the stub queue reads its
# live bits at a head pointer of five bits over 30 entries, which the reference reads as x past the
# end, and a proof that held the netlist to every value of that x found no answer in 900 s.
EQUIVALENCE_LIBS = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_SECONDS ?= 900

# Only exit 0 is a proof. The result file gives the verdict, and the ports that differ where a
# difference was found: equivalent, different or undecided.
equivalence_result = python3 -c 'import json, sys; \
  report = json.load(open(sys.argv[1])); status = int(sys.argv[2]); \
  verdict = {0: "equivalent", 1: "different"}.get(status, "undecided"); \
  verdict = verdict if report.get("exit_code") == status else "undecided"; \
  print("verdict:", verdict); print("reason:", report.get("why") or report.get("claim")); \
  [print("differs at:", item["golden"]) for item in report["comparison"]["differences"] if verdict == "different"]'

# $(1): netlist, $(2): run folder under $(BUILD)/equivalence; one command, so that a run expected
# to fail can be negated. A run whose inputs cannot be written ends as undecided (2).
define prove_equivalence
	run=$$(realpath $(BUILD))/equivalence/$(2) && rm -rf $$run && mkdir -p $$run/inputs && \
	python3 scripts/drop_output.py --netlist $(1) --top $(DESIGN_TOP) --port scan_out --output $$run/inputs/netlist.v && \
	$(GATESYN) ref --top $(DESIGN_TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	  --threads $(EQUIVALENCE_THREADS) --findings $$run/inputs/reference.findings -o $$run/inputs/reference.v \
	  $$(cat $(BUILD)/synth/files.f) > $$run/reference.log 2>&1 && \
	cp -a $(BUILD)/synth/stages $$run/inputs/stages && { \
	  echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk', 'scan_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "budget_wall_s: $(EQUIVALENCE_SECONDS)"; \
	  echo "threads: $(EQUIVALENCE_THREADS)"; \
	  echo "report_json: report.json"; \
	} > $$run/job.yaml || { tail -5 $$run/reference.log 2>/dev/null; echo "equivalence: the inputs of $(2) were not written"; exit 2; }; \
	cd $$run || exit 2; { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	grep -v "search is at work" eqcheck.log | tail -3; \
	$(equivalence_result) report.json $$status > result.txt || echo "verdict: undecided" > result.txt; \
	cat result.txt; echo "equivalence: $(2) exit $$status"; \
	[ $$status -ne 0 ] || grep -qx "verdict: equivalent" result.txt || status=2; exit $$status; }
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
