# Own checks of the targets that the sign-off leaves: SLVT share, idle power and summed IR drop
#
# flow/flow.mk, tools/tools.mk and tools/sim.mk set the folders, sources and tool commands used here.

CHECKS_BUILD := build/checks
CHECK_INPUTS := $(CHECKS_BUILD)/inputs
ACTIVITY_BUILD := $(CHECKS_BUILD)/activity
POWER_BUILD := $(CHECKS_BUILD)/power
BAD_BUILD := $(CHECKS_BUILD)/bad
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(addprefix $(PLATFORM_LEF)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)
PARTITION_SIGNOFF_REPORT ?= $(SIGNOFF_BUILD)/partition/report.json
ENGINE_SIGNOFF_REPORT ?= $(SIGNOFF_BUILD)/engine/report.json

# Partition copies by their instance in the top, and the activity windows
PARTITION_COPIES := nw ne sw se
POWER_WINDOWS := idle quiet load

# The idle target is judged at SS; the typical figures are kept beside it
POWER_CORNER := SS
BENCH_FILES := tb/bench.f $(wildcard tb/*.sv) $(ENGINE_RTL) $(SRAM_MODELS)

.PHONY: own-checks own-checks-bad slvt-share idle-power idle-power-typical ir-sum

# Each check removes its old result first and makes its steps in a make of
# its own, so that a failure before the check leaves no result behind
SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Run all three, whichever fails
own-checks:
	@failed=0; for target in slvt-share idle-power ir-sum; do \
	  $(SUBMAKE) $$target || failed=$$((failed + 1)); \
	done; echo "own checks: $$failed of 3 failed"; [ $$failed -eq 0 ]

# Copy the routed levels' files that a check reads, keeping their dates, so
# that a rebuild under way cannot change them between its steps. The checks
# never start the flow: they fail on a file that it has not made.
PARTITION_INPUTS := $(PARTITION_BUILD)/$(PARTITION_FINAL).v=partition.v $(PARTITION_BUILD)/$(PARTITION_FINAL).spef=partition.spef
ENGINE_INPUTS := $(ENGINE_BUILD)/$(ENGINE_FINAL).v=engine.v $(ENGINE_BUILD)/$(ENGINE_FINAL).spef=engine.spef \
  $(PARTITION_LEF)=buffer_partition.lef $(PARTITION_LIB_SS)=buffer_partition_SS.lib $(PARTITION_LIB_TT)=buffer_partition_TT.lib

define copy_inputs
	@mkdir -p $(CHECK_INPUTS)
	@for pair in $(1); do \
	  source=$${pair%%=*}; copy=$(CHECK_INPUTS)/$${pair#*=}; \
	  test -f $$source || { echo "FAIL, $$source is missing"; exit 1; }; \
	  cp -p $$source $$copy; echo "input $$source, written $$(date -r $$source '+%F %T')"; \
	done
endef

# SLVT share of the whole engine: the top's cells and four times the partition's
slvt-share:
	@rm -f $(CHECKS_BUILD)/slvt_share.txt
	$(call copy_inputs,$(filter %.v %.lef,$(PARTITION_INPUTS) $(ENGINE_INPUTS)))
	@echo "slvt share: counting standard cells of both routed levels"
	@$(PYTHON) scripts/slvt_share.py --level partition $(CHECK_INPUTS)/partition.v 4 --level top $(CHECK_INPUTS)/engine.v 1 \
	  --lef $(CELL_LEFS) $(CHECK_INPUTS)/buffer_partition.lef --out $(CHECKS_BUILD)/slvt_share.txt

# Testbench runs for activity, dumped in full with arrays
$(CHECKS_BUILD)/sim/%.vcd: $(BENCH_FILES)
	@mkdir -p $(@D)
	@echo "activity: simulating +test=$*, log in $(@D)/$*.log"
	@FLOW_HOME=$(FLOW_HOME) $(POPPY_RUN) -f tb/bench.f --top engine_tb --timescale 1ns/1ps --seed 1 \
	  +test=$* +seed=1 +period_ns=0.941 +vcd_arrays -vcd $@ > $(@D)/$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(@D)/$*.log; then \
	    tail -n 20 $(@D)/$*.log; rm -f $@; echo "activity: +test=$* FAILED, exit status $$status"; exit 1; \
	  fi
	@grep -h '^FIGURE' $(@D)/$*.log || true

# Activity of each window mapped onto both netlists, one SAIF per partition
# copy and one for the top: the idle run's first quiet stretch, and the
# workload run's own idle and load windows
activity_maps = $(foreach copy,$(PARTITION_COPIES),--map $(copy) engine_tb.dut.u_part_$(copy) $(CHECK_INPUTS)/partition.v \
  $(ACTIVITY_BUILD)/$(copy)_$(1).saif) --map top engine_tb.dut $(CHECK_INPUTS)/engine.v $(ACTIVITY_BUILD)/top_$(1).saif

define activity_window
	@mkdir -p $(ACTIVITY_BUILD)
	@$(PYTHON) scripts/map_activity.py --vcd $(2) $(3) $(call activity_maps,$(1)) --summary $(ACTIVITY_BUILD)/$(1).json \
	  || { rm -f $(ACTIVITY_BUILD)/$(1).json; exit 1; }
endef

$(ACTIVITY_BUILD)/idle.json: $(CHECKS_BUILD)/sim/idle.vcd $(CHECK_INPUTS)/partition.v $(CHECK_INPUTS)/engine.v scripts/map_activity.py
	$(call activity_window,idle,$<,--quiet engine_tb.dut)

$(ACTIVITY_BUILD)/quiet.json: $(CHECKS_BUILD)/sim/workload.vcd $(CHECK_INPUTS)/partition.v $(CHECK_INPUTS)/engine.v scripts/map_activity.py
	$(call activity_window,quiet,$<,--log $(CHECKS_BUILD)/sim/workload.log --figures idle_start_ns idle_end_ns)

$(ACTIVITY_BUILD)/load.json: $(CHECKS_BUILD)/sim/workload.vcd $(CHECK_INPUTS)/partition.v $(CHECK_INPUTS)/engine.v scripts/map_activity.py
	$(call activity_window,load,$<,--log $(CHECKS_BUILD)/sim/workload.log --figures load_start_ns load_end_ns)

ACTIVITY_SUMMARIES := $(addprefix $(ACTIVITY_BUILD)/,$(addsuffix .json,$(POWER_WINDOWS)))

# Power of each copy and window at one corner, one router session a level
saif_list = $(foreach copy,$(1),$(foreach window,$(POWER_WINDOWS),$(copy)_$(window) $(ACTIVITY_BUILD)/$(copy)_$(window).saif))

$(POWER_BUILD)/%/partition/done: $(ACTIVITY_SUMMARIES) $(CHECK_INPUTS)/partition.v $(CHECK_INPUTS)/partition.spef flow/power/power.tcl
	@mkdir -p $(@D)
	@echo "power: partition at $*, $(words $(PARTITION_COPIES)) copies, log in $(@D)/power.log"
	@DESIGN=buffer_partition CORNER=$* OUT=$(@D) NETLIST=$(CHECK_INPUTS)/partition.v SPEF=$(CHECK_INPUTS)/partition.spef \
	  SDC=$(PARTITION_SDC) BLOCK_LEFS= BLOCK_LIBS= SAIFS="$(call saif_list,$(PARTITION_COPIES))" \
	  $(LAYPNR) -log $(@D)/power.log -exit flow/power/power.tcl > /dev/null || { tail -n 20 $(@D)/power.log; exit 1; }
	@touch $@

$(POWER_BUILD)/%/top/done: $(ACTIVITY_SUMMARIES) $(CHECK_INPUTS)/engine.v $(CHECK_INPUTS)/engine.spef \
    $(CHECK_INPUTS)/buffer_partition.lef $(CHECK_INPUTS)/buffer_partition_%.lib flow/power/power.tcl
	@mkdir -p $(@D)
	@echo "power: top at $*, log in $(@D)/power.log"
	@DESIGN=torus_engine CORNER=$* OUT=$(@D) NETLIST=$(CHECK_INPUTS)/engine.v SPEF=$(CHECK_INPUTS)/engine.spef \
	  SDC=$(ENGINE_SDC) BLOCK_LEFS=$(CHECK_INPUTS)/buffer_partition.lef BLOCK_LIBS=$(CHECK_INPUTS)/buffer_partition_$*.lib \
	  SAIFS="$(call saif_list,top)" \
	  $(LAYPNR) -log $(@D)/power.log -exit flow/power/power.tcl > /dev/null || { tail -n 20 $(@D)/power.log; exit 1; }
	@touch $@

# Idle against full load at one corner, into idle_power_CORNER.txt
define idle_power_at
	@rm -f $(CHECKS_BUILD)/idle_power_$(1).txt
	$(call copy_inputs,$(PARTITION_INPUTS) $(ENGINE_INPUTS))
	@$(SUBMAKE) $(POWER_BUILD)/$(1)/partition/done $(POWER_BUILD)/$(1)/top/done
	@echo "idle power: adding the copies' standard-cell power at $(1)"
	@$(PYTHON) scripts/idle_power.py --corner $(1) \
	  --level partition $(POWER_BUILD)/$(1)/partition $(shell echo $(PARTITION_COPIES) | tr ' ' ,) \
	  --level top $(POWER_BUILD)/$(1)/top top --activity $(ACTIVITY_BUILD) --out $(CHECKS_BUILD)/idle_power_$(1).txt
endef

idle-power:
	$(call idle_power_at,$(POWER_CORNER))

idle-power-typical:
	$(call idle_power_at,TT)

# IR drop of both levels from their whole sign-off runs
ir-sum:
	@mkdir -p $(CHECKS_BUILD)
	@echo "ir sum: adding the drops of $(PARTITION_SIGNOFF_REPORT) and $(ENGINE_SIGNOFF_REPORT)"
	@$(PYTHON) scripts/ir_sum.py --report partition $(PARTITION_SIGNOFF_REPORT) --report top $(ENGINE_SIGNOFF_REPORT) \
	  --out $(CHECKS_BUILD)/ir_sum.txt

# Each check must refuse its bad input, and for the reason expected
define expect_failure
	@mkdir -p $(BAD_BUILD)
	@echo "own-checks-bad: $(1), expecting: $(2)"
	@$(3) > $(BAD_BUILD)/$(1).log 2>&1; status=$$?; cat $(BAD_BUILD)/$(1).log; \
	  if [ $$status -ne 0 ] && grep -q -- "$(2)" $(BAD_BUILD)/$(1).log; then \
	    echo "own-checks-bad: $(1) refused, as it must be"; \
	  else \
	    echo "own-checks-bad: $(1) was not refused for that reason (exit status $$status)"; exit 1; \
	  fi
endef

own-checks-bad:
	$(call expect_failure,slvt_heavy,FAIL slvt_share,$(PYTHON) scripts/slvt_share.py --level fragment tests/cases/slvt_heavy.v 1 \
	  --lef $(CELL_LEFS) --out $(BAD_BUILD)/slvt_heavy.txt)
	$(call expect_failure,activity_unmatched,of its sources annotated,$(PYTHON) scripts/map_activity.py \
	  --vcd tests/cases/activity_unmatched.vcd --log tests/cases/activity_unmatched.log --figures load_start_ns load_end_ns \
	  --map fragment tb.dut tests/cases/activity_unmatched.v $(BAD_BUILD)/activity_unmatched.saif \
	  --summary $(BAD_BUILD)/activity_unmatched.json)
	$(call expect_failure,idle_power_high,FAIL idle_power,$(PYTHON) scripts/idle_power.py --corner SS \
	  --level top tests/cases/idle_power_high top --activity tests/cases/idle_power_high --out $(BAD_BUILD)/idle_power_high.txt)
	$(call expect_failure,idle_power_corner,were taken at corner SS,$(PYTHON) scripts/idle_power.py --corner TT \
	  --level top tests/cases/idle_power_high top --activity tests/cases/idle_power_high --out $(BAD_BUILD)/idle_power_corner.txt)
	$(call expect_failure,ir_missing_rail,no drop figure for VSS,$(PYTHON) scripts/ir_sum.py \
	  --report partition tests/cases/ir_partition_report.json --report top tests/cases/ir_top_missing_vss.json \
	  --out $(BAD_BUILD)/ir_missing_rail.txt)
	$(call expect_failure,ir_over,FAIL ir_sum,$(PYTHON) scripts/ir_sum.py \
	  --report partition tests/cases/ir_partition_report.json --report top tests/cases/ir_top_high.json \
	  --out $(BAD_BUILD)/ir_over.txt)
