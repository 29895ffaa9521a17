# Flat timing across both levels, in laypnr
#
# flow/flow.mk sets the folders of both levels. Until the top is routed,
# FLAT_TOP_STAGE=4_cts or 3_place times it on wires estimated from
# placement, the placed top with ideal clocks.

LAYPNR ?= laypnr -threads 4 -no_init
PYTHON ?= python3

FLAT_BUILD := build/flat
FLAT_INPUTS := $(FLAT_BUILD)/inputs
FLAT_TOP_STAGE ?= 6_final
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
flat_comma := ,
flat_space := $() $()
FLAT_SCRIPTS := flow/flat/flat_timing.tcl flow/lib/flow.tcl flow/platform.tcl \
  flow/constraints/engine_func.sdc flow/constraints/engine_shift.sdc scripts/flat_summary.py
FLAT_TOP_NETLIST := $(FLAT_INPUTS)/top_$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF := $(FLAT_INPUTS)/top_$(FLAT_TOP_STAGE).spef
FLAT_PARTITION_NETLIST := $(FLAT_INPUTS)/partition_6_final.v
FLAT_PARTITION_SPEF := $(FLAT_INPUTS)/partition_6_final.spef
# The routed top's last stage names the run, since its ECO may follow routing
FLAT_STAGE_NAME := $(if $(filter 6_final,$(FLAT_TOP_STAGE)),$(or $(ENGINE_FINAL),6_final),$(FLAT_TOP_STAGE))
FLAT_WIRES := $(if $(filter 6_final,$(FLAT_TOP_STAGE)),extracted,estimated)
FLAT_CLOCKS := $(if $(filter 2_floorplan 3_place,$(FLAT_TOP_STAGE)),ideal,propagated)
FLAT_INPUT_FILES := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF)

.PHONY: flat-timing flat-timing-bad budgets budgets-bad

# Copy each level's netlist and wires together, since either may be rebuilt
$(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) &: $(PARTITION_BUILD)/6_final.v $(PARTITION_BUILD)/6_final.spef
	mkdir -p $(FLAT_INPUTS)
	cp $(PARTITION_BUILD)/6_final.v $(FLAT_PARTITION_NETLIST)
	cp $(PARTITION_BUILD)/6_final.spef $(FLAT_PARTITION_SPEF)

$(FLAT_INPUTS)/top_6_final.v $(FLAT_INPUTS)/top_6_final.spef &: $(ENGINE_BUILD)/$(ENGINE_FINAL).v $(ENGINE_BUILD)/$(ENGINE_FINAL).spef
	mkdir -p $(FLAT_INPUTS)
	cp $(ENGINE_BUILD)/$(ENGINE_FINAL).v $(FLAT_INPUTS)/top_6_final.v
	cp $(ENGINE_BUILD)/$(ENGINE_FINAL).spef $(FLAT_INPUTS)/top_6_final.spef

# Placed or clock-tree stages of the top, whose wires are estimated
.PRECIOUS: $(FLAT_INPUTS)/top_%.odb
$(FLAT_INPUTS)/top_%.odb: $(ENGINE_BUILD)/%.odb
	mkdir -p $(FLAT_INPUTS)
	cp $< $@

$(FLAT_INPUTS)/partition_SS.lib: $(PARTITION_LIB_SS)
	mkdir -p $(FLAT_INPUTS)
	cp $< $@

$(FLAT_INPUTS)/top_%.v $(FLAT_INPUTS)/top_%.spef &: $(FLAT_INPUTS)/top_%.odb $(FLAT_INPUTS)/partition_SS.lib \
    flow/flat/top_estimate.tcl flow/constraints/engine_func.sdc
	TOP_DB=$< PARTITION_LIB=$(FLAT_INPUTS)/partition_SS.lib TOP_CLOCKS=$(FLAT_CLOCKS) \
	  TOP_NETLIST=$(FLAT_INPUTS)/top_$*.v TOP_SPEF=$(FLAT_INPUTS)/top_$*.spef \
	  $(LAYPNR) -log $(FLAT_INPUTS)/top_$*.log -exit flow/flat/top_estimate.tcl > /dev/null \
	  || (tail -20 $(FLAT_INPUTS)/top_$*.log; exit 1)

# One session of flat timing: mode, corner, report, partition wires, extra constraints
flat_session = echo "flat timing: $(1) mode at $(2)"; \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) REPORT=$(3) TOP_STAGE=$(FLAT_STAGE_NAME) TOP_WIRES=$(FLAT_WIRES) TOP_CLOCKS=$(FLAT_CLOCKS) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(4) EXTRA_SDC=$(5) \
  $(LAYPNR) -log $(3).log -exit flow/flat/flat_timing.tcl > /dev/null

# Both modes at both corners, then the summary, which fails on any miss
flat-timing: $(FLAT_INPUT_FILES) $(FLAT_SCRIPTS)
	@set -e; for run in $(FLAT_RUNS); do \
	  $(call flat_session,$${run%_*},$${run#*_},$(FLAT_BUILD)/$$run,$(FLAT_PARTITION_SPEF),) \
	    || (tail -20 $(FLAT_BUILD)/$$run.log; exit 1); \
	done
	$(PYTHON) scripts/flat_summary.py --folder $(FLAT_BUILD) --runs $(subst $(flat_space),$(flat_comma),$(FLAT_RUNS)) \
	  --out $(FLAT_BUILD)/summary.rst

# Bad inputs that the check must refuse, each for its own reason. Each
# case names the text that proves its reason and the file that must hold it,
# since an unrouted top fails for other reasons too.
FLAT_BAD := $(FLAT_BUILD)/bad

define flat_bad_case
	@rm -f $(FLAT_BAD)/$(1).tsv $(FLAT_BAD)/$(1).ports.tsv
	@$(call flat_session,func,SS,$(FLAT_BAD)/$(1),$(2),$(3)) || echo "flat timing: the session stopped, see $(FLAT_BAD)/$(1).log"
	@if [ "$(4)" = "session" ]; then \
	  if [ -f $(FLAT_BAD)/$(1).tsv ] && grep -q '^setup' $(FLAT_BAD)/$(1).tsv; then \
	    echo "flat timing: $(1) was read, though it must stop the session"; exit 1; \
	  elif grep -h "ERROR.*$(notdir $(2))" $(FLAT_BAD)/$(1).log; then \
	    echo "flat timing: $(1) stopped the session, as it must"; \
	  else \
	    tail -5 $(FLAT_BAD)/$(1).log; echo "flat timing: $(1) stopped the session for another reason"; exit 1; \
	  fi; \
	elif $(PYTHON) scripts/flat_summary.py --folder $(FLAT_BAD) --runs $(1) --out $(FLAT_BAD)/$(1).rst > $(FLAT_BAD)/$(1).out; then \
	  echo "flat timing: $(1) passed, though it must fail"; exit 1; \
	elif grep -E -q -- '$(4)' $(FLAT_BAD)/$(1).$(5); then \
	  grep -E -h -- '$(4)' $(FLAT_BAD)/$(1).$(5); \
	  echo "flat timing: $(1) failed for its own reason, as it must"; \
	else \
	  cat $(FLAT_BAD)/$(1).out; echo "flat timing: $(1) failed, but not with '$(4)'"; exit 1; \
	fi
endef

flat-timing-bad: $(FLAT_INPUT_FILES) $(FLAT_SCRIPTS) tests/cases/flat_tight_setup.sdc tests/cases/flat_open_output.sdc \
    tests/cases/flat_clock_only.spef tests/cases/flat_broken.spef
	@mkdir -p $(FLAT_BAD)
	$(call flat_bad_case,tight_setup,$(FLAT_PARTITION_SPEF),tests/cases/flat_tight_setup.sdc,setup slack -[0-9][0-9][0-9][0-9],rst)
	$(call flat_bad_case,open_output,$(FLAT_PARTITION_SPEF),tests/cases/flat_open_output.sdc,^  xp_tx_data\[0\]$$,rpt)
	$(call flat_bad_case,clock_only_spef,tests/cases/flat_clock_only.spef,,[0-9][0-9][0-9][0-9] loaded nets have no parasitics,rst)
	$(call flat_bad_case,broken_spef,tests/cases/flat_broken.spef,,session)

# Partition port budgets against the flat figures of both modes. The figures
# don't carry the run's name, so give it, as in BUDGETS_RUN="E9 and P5".
BUDGETS_SDC := func=flow/constraints/partition_func.sdc,shift=flow/constraints/partition_shift.sdc

budgets: scripts/budgets.py flow/constraints/partition_func.sdc flow/constraints/partition_shift.sdc
	@if [ -z "$(BUDGETS_RUN)" ]; then echo "budgets: name the flat run with BUDGETS_RUN"; exit 1; fi
	$(PYTHON) scripts/budgets.py --folder $(FLAT_BUILD) --sdc $(BUDGETS_SDC) --run "$(BUDGETS_RUN)" --doc doc/budgets.rst

# Figures with one missing, which must stop the script before it writes
budgets-bad: scripts/budgets.py $(wildcard tests/cases/budgets_missing_figure/*.ports.tsv)
	@mkdir -p $(FLAT_BAD)
	@rm -f $(FLAT_BAD)/budgets.rst
	@if $(PYTHON) scripts/budgets.py --folder tests/cases/budgets_missing_figure --sdc $(BUDGETS_SDC) \
	    --run "the missing-figure case" --doc doc/budgets.rst --out $(FLAT_BAD)/budgets.rst > $(FLAT_BAD)/budgets.out; then \
	  echo "budgets: the missing figure passed, though it must fail"; exit 1; \
	elif grep -q 'FAIL .* has no figure' $(FLAT_BAD)/budgets.out && [ ! -e $(FLAT_BAD)/budgets.rst ]; then \
	  grep -h 'FAIL' $(FLAT_BAD)/budgets.out; echo "budgets: the missing figure failed for its own reason, as it must"; \
	else \
	  cat $(FLAT_BAD)/budgets.out; echo "budgets: the missing figure failed, but not with 'has no figure'"; exit 1; \
	fi

# The partition's own worst slack behind each port, a session for each mode
# and corner, and the room that each budget leaves on both sides
PORT_SLACK := $(FLAT_BUILD)/port_slack
PORT_SLACK_RUNS := func_SS func_FF shift_SS shift_FF

$(PORT_SLACK)/%.tsv: $(PARTITION_BUILD)/6_final.odb $(PARTITION_BUILD)/6_final.spef flow/lib/port_slack.tcl flow/lib/slack.tcl \
    flow/constraints/partition_func.sdc flow/constraints/partition_shift.sdc
	@mkdir -p $(@D)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) PARTITION_BUILD=$(PARTITION_BUILD) PORT_SLACK=$@ \
	  $(LAYPNR) -log $(PORT_SLACK)/$*.log -exit flow/lib/port_slack.tcl > /dev/null || (tail -20 $(PORT_SLACK)/$*.log; exit 1)

.PHONY: budget-windows budget-windows-bad
budget-windows: $(addprefix $(PORT_SLACK)/,$(addsuffix .tsv,$(PORT_SLACK_RUNS))) scripts/budget_windows.py scripts/budgets.py
	@if [ -z "$(BUDGETS_RUN)" ]; then echo "budget windows: name the runs with BUDGETS_RUN"; exit 1; fi
	$(PYTHON) scripts/budget_windows.py --folder $(FLAT_BUILD) --slack $(PORT_SLACK) --sdc $(BUDGETS_SDC) \
	  --run "$(BUDGETS_RUN)" --doc doc/budgets.rst

# A slack file cut short must stop the script before it writes the page
budget-windows-bad: $(addprefix $(PORT_SLACK)/,$(addsuffix .tsv,$(PORT_SLACK_RUNS))) scripts/budget_windows.py
	@rm -rf $(FLAT_BAD)/windows && mkdir -p $(FLAT_BAD)/windows
	@cp $(PORT_SLACK)/*.tsv $(FLAT_BAD)/windows/ && cp doc/budgets.rst $(FLAT_BAD)/windows/budgets.rst
	@sed -i '$$d' $(FLAT_BAD)/windows/func_FF.tsv
	@if $(PYTHON) scripts/budget_windows.py --folder $(FLAT_BUILD) --slack $(FLAT_BAD)/windows --sdc $(BUDGETS_SDC) \
	    --run "the cut-short case" --doc $(FLAT_BAD)/windows/budgets.rst > $(FLAT_BAD)/windows/out.txt 2>&1; then \
	  echo "budget windows: the cut-short file passed, though it must fail"; exit 1; \
	elif grep -q 'FAIL .*func_FF.tsv is cut short' $(FLAT_BAD)/windows/out.txt && cmp -s doc/budgets.rst $(FLAT_BAD)/windows/budgets.rst; then \
	  grep -h FAIL $(FLAT_BAD)/windows/out.txt; echo "budget windows: the cut-short file failed for its own reason, as it must"; \
	else \
	  cat $(FLAT_BAD)/windows/out.txt; echo "budget windows: the cut-short file failed, but not for its reason"; exit 1; \
	fi
