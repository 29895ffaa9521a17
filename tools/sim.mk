# Simulator calls: unit testbenches, the two-engine testbench, scan shift and four-state runs

POPPY ?= poppy
SIM_BUILD := build/sim
UNIT_BENCHES := partition lane ingress credit config scheduler queue egress engine_smoke

UNIT_MONITORS := $(filter-out %_tb.sv,$(wildcard tests/units/*.sv))

.PHONY: units-bad

units: $(addprefix $(SIM_BUILD)/units/,$(addsuffix .passed,$(UNIT_BENCHES)))

$(SIM_BUILD)/units/%.passed: tests/units/%.f tests/units/%_tb.sv $(UNIT_MONITORS) $(wildcard rtl/*.sv rtl/sram/*.v)
	@mkdir -p $(@D)
	@echo "units: $*"
	@start=$$(date +%s); \
	  FLOW_HOME=$(FLOW_HOME) $(POPPY) sim -f tests/units/$*.f --top $*_tb --timescale 1ns/1ps > $(SIM_BUILD)/units/$*.log 2>&1 \
	  || { tail -n 20 $(SIM_BUILD)/units/$*.log; echo "units: $* FAILED"; exit 1; }; \
	  tail -n 1 $(SIM_BUILD)/units/$*.log; \
	  echo "units: $* took $$(( $$(date +%s) - start )) s"
	@touch $@

# Unit benches on a copy of the RTL with one fault from tests/cases applied.
# Each run must fail, and with the message given for its case.
UNITS_BAD_BUILD := $(SIM_BUILD)/units_bad
UNIT_BAD_CASES := slot_lost publish_late queue_stray_write counter_wraps removal_vc

unit_slot_lost_bench := partition
unit_slot_lost_message := never published: 195$$
unit_publish_late_bench := partition
unit_publish_late_message := 3 slots published and not taken, 252 free, and none published
unit_queue_stray_write_bench := queue
unit_queue_stray_write_message := VC1 filled at place 0: [0-9]* mismatches
unit_counter_wraps_bench := config
unit_counter_wraps_message := read of 100 gave [0-9a-f]* response 0, expected ffffffff
unit_removal_vc_bench := ingress
unit_removal_vc_message := removal VC 0, expected 1

units-bad: $(addprefix units-bad-,$(UNIT_BAD_CASES))

units-bad-%: tests/cases/unit_%.patch
	@echo "units bad: $*, $(unit_$*_bench) bench"
	@rm -rf $(UNITS_BAD_BUILD)/$* && mkdir -p $(UNITS_BAD_BUILD)/$*
	@cp -r rtl $(UNITS_BAD_BUILD)/$*/rtl
	@patch -s -p1 -d $(UNITS_BAD_BUILD)/$* < tests/cases/unit_$*.patch
	@sed 's|^rtl/|$(UNITS_BAD_BUILD)/$*/rtl/|' tests/units/$(unit_$*_bench).f > $(UNITS_BAD_BUILD)/$*/bench.f
	@FLOW_HOME=$(FLOW_HOME) $(POPPY) sim -f $(UNITS_BAD_BUILD)/$*/bench.f --top $(unit_$*_bench)_tb --timescale 1ns/1ps \
	  > $(UNITS_BAD_BUILD)/$*/sim.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "units bad: $* FAIL, the bench passed"; exit 1; fi; \
	  grep -m 1 -e '$(unit_$*_message)' $(UNITS_BAD_BUILD)/$*/sim.log \
	  || { tail -n 20 $(UNITS_BAD_BUILD)/$*/sim.log; echo "units bad: $* FAIL, the bench failed for another reason"; exit 1; }
	@echo "units bad: $* PASS, the bench refused it"

pair: $(SIM_BUILD)/pair.passed

$(SIM_BUILD)/pair.passed: tb/pair.f tb/pair_tb.sv $(wildcard tb/*.sv rtl/*.sv)
	@mkdir -p $(@D)
	@echo "pair: two engines on one link"
	@FLOW_HOME=$(FLOW_HOME) $(POPPY) sim -f tb/pair.f --top pair_tb --timescale 1ns/1ps > $(SIM_BUILD)/pair.log 2>&1 \
	  || (tail -n 20 $(SIM_BUILD)/pair.log; echo "pair: FAILED"; exit 1)
	@tail -n 1 $(SIM_BUILD)/pair.log
	@touch $@

# Scan shift through every chain of both levels' netlists. SCAN_STAGE picks
# the routed (final) or placed netlists, or each level apart with
# PARTITION_SCAN_STAGE and ENGINE_SCAN_STAGE. A missing netlist fails.
SCAN_STAGE ?= final
PARTITION_SCAN_STAGE ?= $(SCAN_STAGE)
ENGINE_SCAN_STAGE ?= $(SCAN_STAGE)
SCAN_BUILD := $(SIM_BUILD)/scan
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS := rtl/sram/fakeram_256x64.v rtl/sram/fakeregfile_128x64.v
POPPY_RUN := $(POPPY) sim --threads 4 --build-threads 4

scan_netlist = $(if $(filter final,$(1)),$(2).v,$(if $(filter placed,$(1)),3_place.v,$(error scan stage '$(1)' is neither final nor placed)))

.PHONY: scan-shift scan-shift-partition scan-shift-engine scan-shift-bad four-state four-state-netlist four-state-bad

scan-shift: scan-shift-partition scan-shift-engine

$(SCAN_BUILD)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/cell_models.py --kit $(KIT_VERILOG) --out $@

# Copy a netlist or report into the run's folder, failing if it is missing
define copy_input
	@test -f $(1) || { echo "FAIL, $(1) is missing"; exit 1; }
	@cp $(1) $(2)
	@echo "copied $(1), written $$(date -r $(1) '+%F %T')"
endef

# Simulate one level's chains: folder, testbench, netlists, chain table
define scan_simulation
	@echo "scan shift: simulating, log in $(1)/sim.log"
	@$(POPPY_RUN) -v $(SCAN_BUILD)/cells.v $(SRAM_MODELS) $(3) tests/scan/scan_shift_check.sv tests/scan/$(2).sv \
	  --top $(2) -nospecify +chains=$(4) > $(1)/sim.log 2>&1; status=$$?; \
	  grep -h '^scan shift' $(1)/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^scan shift: PASS' $(1)/sim.log; then \
	    grep -h -i 'error' $(1)/sim.log | head -n 20; echo "scan shift: FAIL, exit status $$status"; exit 1; \
	  fi
endef

scan-shift-partition: $(SCAN_BUILD)/cells.v
	@echo "scan shift: partition, $(PARTITION_SCAN_STAGE) netlist"
	@rm -rf $(SCAN_BUILD)/partition && mkdir -p $(SCAN_BUILD)/partition
	$(call copy_input,$(PARTITION_BUILD)/$(call scan_netlist,$(PARTITION_SCAN_STAGE),$(PARTITION_FINAL)),$(SCAN_BUILD)/partition/buffer_partition.v)
	$(call copy_input,$(PARTITION_BUILD)/3_place.chains.rpt,$(SCAN_BUILD)/partition/chains.rpt)
	@$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_BUILD)/partition/buffer_partition.v --top buffer_partition \
	  --chains 8 --models $(SCAN_BUILD)/cells.v $(SRAM_MODELS) --report $(SCAN_BUILD)/partition/chains.rpt \
	  --table $(SCAN_BUILD)/partition/chains.hex
	$(call scan_simulation,$(SCAN_BUILD)/partition,partition_scan_tb,$(SCAN_BUILD)/partition/buffer_partition.v,$(SCAN_BUILD)/partition/chains.hex)

scan-shift-engine: $(SCAN_BUILD)/cells.v
	@echo "scan shift: engine, $(ENGINE_SCAN_STAGE) netlist, with the partition's $(PARTITION_SCAN_STAGE) netlist"
	@rm -rf $(SCAN_BUILD)/engine && mkdir -p $(SCAN_BUILD)/engine
	$(call copy_input,$(ENGINE_BUILD)/$(call scan_netlist,$(ENGINE_SCAN_STAGE),$(ENGINE_FINAL)),$(SCAN_BUILD)/engine/torus_engine.v)
	$(call copy_input,$(ENGINE_BUILD)/3_place.chains.rpt,$(SCAN_BUILD)/engine/chains.rpt)
	$(call copy_input,$(PARTITION_BUILD)/$(call scan_netlist,$(PARTITION_SCAN_STAGE),$(PARTITION_FINAL)),$(SCAN_BUILD)/engine/buffer_partition.v)
	@$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_BUILD)/engine/torus_engine.v --top torus_engine \
	  --chains 48 --models $(SCAN_BUILD)/cells.v $(SRAM_MODELS) \
	  --block buffer_partition=$(SCAN_BUILD)/engine/buffer_partition.v --block-chains 8 \
	  --report $(SCAN_BUILD)/engine/chains.rpt --table $(SCAN_BUILD)/engine/chains.hex
	$(call scan_simulation,$(SCAN_BUILD)/engine,engine_scan_tb,$(SCAN_BUILD)/engine/buffer_partition.v $(SCAN_BUILD)/engine/torus_engine.v,$(SCAN_BUILD)/engine/chains.hex)

# A partition netlist with one chain broken, made from the real one by
# tests/cases/scan_break.py: the trace must refuse it, and so must its
# simulation against the real netlist's chain table, on that chain alone
scan-shift-bad: $(SCAN_BUILD)/cells.v
	@echo "scan shift bad: partition chain 3 broken, $(PARTITION_SCAN_STAGE) netlist"
	@rm -rf $(SCAN_BUILD)/bad && mkdir -p $(SCAN_BUILD)/bad
	$(call copy_input,$(PARTITION_BUILD)/$(call scan_netlist,$(PARTITION_SCAN_STAGE),$(PARTITION_FINAL)),$(SCAN_BUILD)/bad/real.v)
	@$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_BUILD)/bad/real.v --top buffer_partition --chains 8 \
	  --models $(SCAN_BUILD)/cells.v $(SRAM_MODELS) --table $(SCAN_BUILD)/bad/chains.hex > $(SCAN_BUILD)/bad/real_trace.log \
	  || { cat $(SCAN_BUILD)/bad/real_trace.log; echo "scan shift bad: FAIL, the real netlist did not trace"; exit 1; }
	@$(PYTHON) tests/cases/scan_break.py --netlist $(SCAN_BUILD)/bad/real.v --models $(SCAN_BUILD)/cells.v $(SRAM_MODELS) \
	  --chain 3 --other 5 --out $(SCAN_BUILD)/bad/broken.v
	@if $(PYTHON) scripts/scan_chains.py --netlist $(SCAN_BUILD)/bad/broken.v --top buffer_partition --chains 8 \
	    --models $(SCAN_BUILD)/cells.v $(SRAM_MODELS) --table $(SCAN_BUILD)/bad/broken.hex > $(SCAN_BUILD)/bad/trace.log; then \
	  echo "scan shift bad: FAIL, the trace passed the broken netlist"; exit 1; fi
	@grep -h 'FAIL' $(SCAN_BUILD)/bad/trace.log
	@grep -q 'FAIL, chain 3 starts at scan_in\[5\]' $(SCAN_BUILD)/bad/trace.log \
	  || { echo "scan shift bad: FAIL, the trace refused the netlist for another reason"; exit 1; }
	@$(POPPY_RUN) -v $(SCAN_BUILD)/cells.v $(SRAM_MODELS) $(SCAN_BUILD)/bad/broken.v tests/scan/scan_shift_check.sv \
	  tests/scan/partition_scan_tb.sv --top partition_scan_tb -nospecify +chains=$(SCAN_BUILD)/bad/chains.hex \
	  > $(SCAN_BUILD)/bad/sim.log 2>&1; status=$$?; \
	  grep -h '^scan shift: chain\|^ERROR' $(SCAN_BUILD)/bad/sim.log; \
	  if [ $$status -eq 0 ]; then echo "scan shift bad: FAIL, the simulation passed the broken netlist"; exit 1; fi; \
	  if ! grep -q '^scan shift: chain 3 FAIL' $(SCAN_BUILD)/bad/sim.log || [ $$(grep -c '^scan shift: chain [0-9]* PASS' $(SCAN_BUILD)/bad/sim.log) -ne 7 ]; then \
	    echo "scan shift bad: FAIL, the simulation did not fail on chain 3 alone"; exit 1; fi
	@echo "scan shift bad: PASS, the trace and the simulation both refused the broken chain"

# Four-state reset run from X, of the RTL and of both levels' netlists
FOUR_STATE_BUILD := $(SIM_BUILD)/four_state
FOUR_STATE_RTL := $(SRAM_MODELS) $(ENGINE_RTL) -v $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(KIT_VERILOG)/asap7sc7p5t_AO_RVT_TT_201020.v

# Run the testbench and judge its log: name, sources and options, log
define four_state_run
	@$(POPPY_RUN) $(2) tests/four_state/engine_four_state_tb.sv --top engine_four_state_tb > $(3) 2>&1; status=$$?; \
	  grep -h '^four-state' $(3); \
	  if [ $$status -ne 0 ] || ! grep -q '^four-state: PASS' $(3); then \
	    grep -h -i 'error' $(3) | head -n 20; echo "$(1): FAIL, exit status $$status"; exit 1; \
	  fi
endef

four-state:
	@mkdir -p $(FOUR_STATE_BUILD)
	@echo "four-state: RTL, log in $(FOUR_STATE_BUILD)/rtl.log"
	$(call four_state_run,four-state,$(FOUR_STATE_RTL),$(FOUR_STATE_BUILD)/rtl.log)

four-state-netlist: $(SCAN_BUILD)/cells.v
	@echo "four-state: engine $(ENGINE_SCAN_STAGE) netlist with the partition's $(PARTITION_SCAN_STAGE) netlist"
	@rm -rf $(FOUR_STATE_BUILD)/netlist && mkdir -p $(FOUR_STATE_BUILD)/netlist
	$(call copy_input,$(ENGINE_BUILD)/$(call scan_netlist,$(ENGINE_SCAN_STAGE),$(ENGINE_FINAL)),$(FOUR_STATE_BUILD)/netlist/torus_engine.v)
	$(call copy_input,$(PARTITION_BUILD)/$(call scan_netlist,$(PARTITION_SCAN_STAGE),$(PARTITION_FINAL)),$(FOUR_STATE_BUILD)/netlist/buffer_partition.v)
	$(call four_state_run,four-state netlist,-v $(SCAN_BUILD)/cells.v $(SRAM_MODELS) -nospecify \
	  $(FOUR_STATE_BUILD)/netlist/buffer_partition.v $(FOUR_STATE_BUILD)/netlist/torus_engine.v,$(FOUR_STATE_BUILD)/netlist/sim.log)

# The AXI reset synchronizer held released by the testbench: the RTL run must
# fail on unknown AXI outputs
four-state-bad:
	@mkdir -p $(FOUR_STATE_BUILD)
	@echo "four-state bad: AXI reset held off, log in $(FOUR_STATE_BUILD)/bad.log"
	@$(POPPY_RUN) $(FOUR_STATE_RTL) -D HOLD_AXI_RESET tests/four_state/engine_four_state_tb.sv --top engine_four_state_tb \
	  > $(FOUR_STATE_BUILD)/bad.log 2>&1; status=$$?; \
	  grep -h '^four-state' $(FOUR_STATE_BUILD)/bad.log | head -n 8; \
	  if [ $$status -eq 0 ]; then echo "four-state bad: FAIL, the run passed"; exit 1; fi; \
	  if ! grep -q '^four-state: FAIL at cycle [0-9]*, axi_' $(FOUR_STATE_BUILD)/bad.log; then \
	    echo "four-state bad: FAIL, the run failed without an unknown AXI output"; exit 1; fi
	@echo "four-state bad: PASS, the run refused the unknown AXI outputs"
