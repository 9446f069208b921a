# Buckram-DIX build. Tool command lines live in tools/tools.mk; stage scripts in flow/.
SHELL := /bin/bash
# A stage that fails leaves no target behind, so the next call runs it again.
.DELETE_ON_ERROR:
ENGINES ?= 4
THREADS ?= 4
BUILD := build
SYNTH_DIR ?= $(BUILD)/synth

-include tools/tools.mk
-include Makefile.flow

.PHONY: units signoff-function early

# UNIT TESTS
# Each list holds one command a line, run from the project root.
units:
	@mkdir -p $(BUILD)/units
	@status=0; for list in tests/units/*.list; do \
	  while IFS= read -r command; do \
	    [ -z "$$command" ] && continue; \
	    case "$$command" in \#*) continue;; esac; \
	    echo "== $$command"; \
	    mdir=$$(echo "$$command" | sed -n 's/.*-Mdir \([^ ]*\).*/\1/p'); \
	    [ -z "$$mdir" ] || mkdir -p "$$mdir"; \
	    if bash -c "$$command" > $(BUILD)/units/last.log 2>&1; then tail -1 $(BUILD)/units/last.log; \
	    else tail -20 $(BUILD)/units/last.log; echo "UNIT FAIL: $$command"; status=1; fi; \
	  done < "$$list"; \
	done; exit $$status

# MACRO VIEWS FOR THE SIGN-OFF COMMAND
# The sign-off configuration names these copies of the kit's SRAM Liberty, whose power the
# requirements' estimates replace. They sit at a fixed path, whatever BUILD is.
MACRO_VIEWS = build/macro_views/fakeregfile_128x64.lib build/macro_views/fakeram7_64x256.lib
.PHONY: macro-views
macro-views: $(MACRO_VIEWS)

build/macro_views/%.lib: scripts/macro_views.py
	@mkdir -p $(dir $@)
	python3 scripts/macro_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
signoff-function: $(MACRO_VIEWS)
	signoff run signoff/buckram_dix.toml --only lock,design,bench --out $(BUILD)/signoff-function

# CONSTRAINTS AND TAPS OF THE PLACED DESIGN
early: $(FLOW_DIR)/place/buckram_dix.def $(MACRO_VIEWS)
	signoff run signoff/buckram_dix.toml --early $(FLOW_DIR)/place/buckram_dix.def --out $(BUILD)/signoff-early

# SIGN-OFF SCRIPTS
# What the sign-off command leaves to the project: reset from X, SLVT share, band utilization and
# power ratios. The simulator and analysis command lines come from tools/tools.mk.
SIGNOFF_OUT ?= $(BUILD)/signoff
FINAL_DIR ?= $(FLOW_DIR)/final
FINAL_DEF ?= $(FINAL_DIR)/buckram_dix.def
FINAL_GDS ?= $(FINAL_DIR)/buckram_dix.gds
FINAL_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
FINAL_SPEF ?= $(SIGNOFF_OUT)/parasitics/TT.spef
MACRO_MODELS = rtl/macro_models/fakeram7_64x256.sv rtl/macro_models/fakeregfile_128x64.sv
SCRIPT_TOOLS = SIMULATION_COMMAND='$(SIMULATION_COMMAND)' ACTIVITY_OPTIONS='$(ACTIVITY_OPTIONS)' \
	POWER_START_OPTIONS='$(POWER_START_OPTIONS)' LAYOUT_COMMAND='$(LAYOUT_COMMAND)'

RESET_NETLIST ?= $(SYNTH_DIR)/buckram_dix.v
VT_DESIGNS ?= $(SYNTH_DIR)/buckram_dix.v $(FINAL_DEF)
UTILIZATION_DEF ?= $(FINAL_DEF)
UTILIZATION_PLAN ?= $(FLOW_DIR)/floorplan/plan.json
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_DEF ?= $(FINAL_DEF)
POWER_SPEF ?= $(FINAL_SPEF)

.PHONY: reset-x slvt-share utilization power-ratios scripts-selftest signoff

reset-x: $(RESET_NETLIST)
	@status=0; \
	$(SCRIPT_TOOLS) python3 scripts/reset_x_check.py --label rtl --rtl-list rtl/files.f --models $(MACRO_MODELS) \
	  --out $(BUILD)/reset_x/rtl || status=1; \
	$(SCRIPT_TOOLS) python3 scripts/reset_x_check.py --label netlist --netlist $(RESET_NETLIST) --models $(MACRO_MODELS) \
	  --out $(BUILD)/reset_x/netlist || status=1; \
	exit $$status

slvt-share: $(VT_DESIGNS)
	@status=0; for design in $^; do python3 scripts/vt_share.py $$design || status=1; done; exit $$status

utilization: $(UTILIZATION_DEF) $(UTILIZATION_PLAN)
	python3 scripts/core_utilization.py $(UTILIZATION_DEF) --plan $(UTILIZATION_PLAN)

# Today the placed DEF stands in for the routed one, with its netlist written out and wires estimated:
#   make build/power/place.v power-ratios POWER_NETLIST=build/power/place.v POWER_DEF=build/flow/place/buckram_dix.def POWER_SPEF=
power-ratios: $(POWER_NETLIST) $(POWER_DEF) $(POWER_SPEF)
	$(SCRIPT_TOOLS) python3 scripts/power_ratios.py --netlist $(POWER_NETLIST) $(if $(POWER_DEF),--def $(POWER_DEF)) \
	  $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --models $(MACRO_MODELS) --out $(BUILD)/power

$(FLOW_DIR)/floorplan/plan.json: $(FLOW_DIR)/floorplan/buckram_dix.def

# netlist of a placed or routed DEF, for the simulator
$(BUILD)/power/%.v: $(FLOW_DIR)/%/buckram_dix.def
	@mkdir -p $(dir $@)
	NETLIST_VT="$(FLOW_VT)" NETLIST_DEF=$< NETLIST_OUT=$(abspath $@) $(LAYOUT_COMMAND) scripts/write_netlist.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Each script must fail its bad cases, for the reasons that they were made with.
SELFTEST = $(BUILD)/scripts_selftest
define expect_failure
	@if $(1) > $(SELFTEST)/$(strip $(2)).log 2>&1; then cat $(SELFTEST)/$(strip $(2)).log; echo "$(strip $(2)): passed a bad input"; exit 1; fi
	@for line in $(3); do grep -q -E "^$$line" $(SELFTEST)/$(strip $(2)).log || \
	  { cat $(SELFTEST)/$(strip $(2)).log; echo "$(strip $(2)): no line $$line"; exit 1; }; done
	@echo "$(strip $(2)): fails as it should"
endef

scripts-selftest:
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	$(call expect_failure,$(SCRIPT_TOOLS) python3 scripts/reset_x_check.py --label bad --rtl-list tests/cases/reset_x_bad.f \
	  --out $(SELFTEST)/reset_x_rtl,reset_x_rtl,"FAIL s_axis_tready" "FAIL m_data_awaddr" "PASS ring_out_valid")
	$(call expect_failure,$(SCRIPT_TOOLS) python3 scripts/reset_x_check.py --label bad --netlist tests/cases/reset_x_bad_netlist.v \
	  --out $(SELFTEST)/reset_x_netlist,reset_x_netlist,"FAIL s_axis_tready" "PASS ring_out_valid")
	$(call expect_failure,$(SCRIPT_TOOLS) python3 scripts/reset_x_check.py --label missing --netlist tests/cases/missing.v \
	  --out $(SELFTEST)/reset_x_missing,reset_x_missing,"FAIL reset-x: tests/cases/missing.v does not exist")
	$(call expect_failure,python3 scripts/reset_x_check.py --label crash --rtl-list tests/cases/reset_x_bad.f \
	  --out $(SELFTEST)/reset_x_crash --simulator 'exit 3; {top} {files}',reset_x_crash,"FAIL reset-x: simulator ended with status 3")
	$(call expect_failure,python3 scripts/vt_share.py tests/cases/vt_share_bad.def,vt_share,"FAIL slvt-share: SLVT is 33.33")
	$(call expect_failure,python3 scripts/mutant_survivors.py tests/cases/mutants_bad.csv,mutants_bad,\
	  "FAIL survivor 40" "PASS survivor 7" "FAIL caught")
	$(call expect_failure,python3 scripts/mutant_survivors.py tests/cases/mutants_unparsed.csv,mutants_unparsed,\
	  "FAIL mutant-survivors: .* not understood")
	$(call expect_failure,python3 scripts/mutant_survivors.py tests/cases/missing.csv,mutants_missing,\
	  "FAIL mutant-survivors: .*No such file")
	$(call expect_failure,python3 scripts/vt_share.py tests/cases/vt_share_unparsed.v,vt_share_unparsed,"FAIL slvt-share: .* line 10 not understood")
	$(call expect_failure,python3 scripts/core_utilization.py tests/cases/utilization_bad.def --plan tests/cases/utilization_bad.json,\
	  utilization,"FAIL placed" "FAIL inside" "FAIL bands" "FAIL band 0" "PASS band 1")
	$(call expect_failure,python3 scripts/power_ratios.py --reports tests/cases/power_bad,power,"FAIL idle: 19.7" "PASS one_engine")
	@cp -r tests/cases/power_bad $(SELFTEST)/power_unparsed && sed -i 's/^Total /Totals /' $(SELFTEST)/power_unparsed/idle/power.txt
	$(call expect_failure,python3 scripts/power_ratios.py --reports $(SELFTEST)/power_unparsed,power_unparsed,"FAIL power-ratios: power row not understood")
	$(call expect_failure,$(SCRIPT_TOOLS) python3 scripts/power_ratios.py --netlist tests/cases/missing.v --out $(SELFTEST)/power_missing,\
	  power_missing,"FAIL power-ratios: tests/cases/missing.v does not exist")
	$(call expect_failure,python3 scripts/equivalence_netlist.py tests/cases/equivalence_no_scan_out.v $(SELFTEST)/equivalence_netlist.v,\
	  equivalence_netlist,"equivalence netlist: no scan_out in the port list")
	$(call expect_failure,python3 scripts/macro_views.py tests/cases/macro_no_power.lib $(SELFTEST)/macro_no_power.lib,\
	  macro_views,"macro_views.py: tests/cases/macro_no_power.lib has no internal_power group")
	$(call expect_failure,python3 scripts/stage_check.py tests/cases/stage_checks_bad.txt --pending tests/cases/stage_pending.txt \
	  --expect route_violations unrouted_nets setup_slack hold_slack,stage_check,\
	  "FAIL route_violations: 12" "NOTE unrouted_nets: 2" "FAIL setup_slack ss_func" "FAIL hold_slack ff_shift" "PASS hold_slack ss_func")
	$(call expect_failure,python3 scripts/stage_check.py tests/cases/stage_checks_unparsed.txt --expect route_violations,\
	  stage_check_unparsed,"FAIL stage-check: .* line 2 not understood")
	$(call expect_failure,python3 scripts/stage_check.py tests/cases/stage_checks_short.txt --expect unrouted_nets setup_slack hold_slack,\
	  stage_check_short,"FAIL unrouted_nets: not in" "FAIL hold_slack: not in")
	$(call expect_failure,python3 scripts/stage_check.py tests/cases/missing.txt --expect unrouted_nets,\
	  stage_check_missing,"FAIL stage-check: tests/cases/missing.txt does not exist")
	@echo "every sign-off script fails its bad cases as it should"

# SIGN-OFF
# The hand-off views first, then the sign-off command, then the project's own scripts and the views' read-back on the
# same layout; each reports, and any failure fails the target.
# On every core a whole run of 182,000 cells would outgrow the 48 GB of the build machine, so its checks run a few at a time.
SIGNOFF_JOBS ?= 4
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv (commit it after a run that moved them)
SIGNOFF_FLAGS ?=
signoff: $(SYNTH_DIR)/buckram_dix.v $(FINAL_DEF) $(FINAL_GDS) $(FLOW_DIR)/floorplan/plan.json $(MACRO_VIEWS) handoff
	@status=0; \
	signoff run signoff/buckram_dix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	for target in handoff-check reset-x slvt-share utilization power-ratios; do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target RESET_NETLIST=$(FINAL_NETLIST) || { echo "FAILED $$target"; status=1; }; \
	done; exit $$status
