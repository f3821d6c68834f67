# ============================================================================
# tools.mk: tool commands, options and log checks
# ============================================================================
# Included by the Makefile, which names steps only.

# ----------------------------------------------------------------------------
# Synthesis: gatesyn with the project's script, which takes its inputs from
# the SYNTH_* variables of the environment
# ----------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
SYNTH_CMD     = $(SYNTH_TOOL) tools/synth.tcl

# SDC lines that failed or matched nothing (SDC-002), registers that no
# clock reaches (SDC-003) and ports without a clock (SDC-006)
SYNTH_LOG_FAIL := \[SDC-00[236]\]

# ----------------------------------------------------------------------------
# Layout: laypnr runs the OpenROAD scripts of flow/
# ----------------------------------------------------------------------------

LAYOUT_TOOL := laypnr
LAYOUT_CMD   = LAYOUT_HOOKS=tools/hooks/layout.tcl $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit

# Constraints that name an object that does not exist (STA-0350 to 0369) or
# that are dropped for an empty list (STA-0471)
LAYOUT_LOG_FAIL := \[WARNING STA-0(3[56][0-9]|471)\]

# ----------------------------------------------------------------------------
# Pictures: OpenROAD itself, since laypnr draws none; it reads DEF
# ----------------------------------------------------------------------------

VIEWER_CMD = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# ----------------------------------------------------------------------------
# Drop study: OpenROAD's solver, which sign-off runs, beside laypnr's
# ----------------------------------------------------------------------------

SOLVER_CMD = openroad -threads $(THREADS) -no_splash -exit

# ----------------------------------------------------------------------------
# Equivalence: eqcheck against a reference that gatesyn writes from the RTL
# ----------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs in in/. The scan outputs are
# taken off both designs and scan_en is held low, so the check covers the
# functional mode. Where the reference holds unknown values (reads past the
# end of an array, say), the netlist may take any value there. Exit 0 is the
# only pass; 2 means no answer.
#   $(1) level   $(2) netlist   $(3) stage folder   $(4) clock   $(5) RTL
#   $(6) Liberty files   $(7) run folder

EQUIV_TOOL   := eqcheck
EQUIV_BUDGET := 3600

define equiv_check
	@echo "equivalence $(1)"
	@rm -rf $(7) && mkdir -p $(7)/in
	@$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(6),--lib $(lib)) \
	    --remove-port scan_out --findings $(7)/in/findings.txt -o $(7)/in/ref.v $(5) \
	    > $(7)/ref.log 2>&1 || { tail -20 $(7)/ref.log; false; }
	@perl -0pe 's/(module\s+$(1)\s*\([^;]*?)\s*,\s*scan_out\b/$$1/s; s/\boutput(\s+\[[^\]]+\])?\s+scan_out;/wire$$1 scan_out;/' \
	    $(2) > $(7)/in/net.v
	@cp -r $(3) $(7)/in/stages
	@golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(7)/in/findings.txt && golden_x=dont_care; \
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: $(call yaml_list,$(6))" \
	    "mode: replace" \
	    "golden_x: $$golden_x" \
	    "coarse_cells: true" \
	    "clock: ['$(4)']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQUIV_BUDGET)" \
	    "report_json: report.json" \
	    "log_file: equiv.log" \
	    > $(7)/job.yaml
	@cd $(7) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; echo "exit $$status" > result.txt; test $$status -eq 0
endef

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# ----------------------------------------------------------------------------
# Versions, as the tools print them
# ----------------------------------------------------------------------------

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(EQUIV_TOOL) --version
	@poppy --version
	@openroad -version

# ----------------------------------------------------------------------------
# GDS: KLayout's Python merges the routed DEF with the cells' layouts
# ----------------------------------------------------------------------------

GDS_CMD = $(or $(PYTHON_EXE),python3)

# ----------------------------------------------------------------------------
# Simulation: poppy in four states, for the scan shift and reset checks
# ----------------------------------------------------------------------------

SIM_CMD = poppy sim
