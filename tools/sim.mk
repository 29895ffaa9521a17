# Simulator calls: unit testbenches and the two-engine testbench

POPPY ?= poppy
SIM_BUILD := build/sim
UNIT_BENCHES := partition lane ingress credit config scheduler queue egress engine_smoke

units: $(addprefix $(SIM_BUILD)/units/,$(addsuffix .passed,$(UNIT_BENCHES)))

$(SIM_BUILD)/units/%.passed: tests/units/%.f tests/units/%_tb.sv $(wildcard rtl/*.sv rtl/sram/*.v)
	@mkdir -p $(@D)
	@echo "units: $*"
	@FLOW_HOME=$(FLOW_HOME) $(POPPY) sim -f tests/units/$*.f --top $*_tb --timescale 1ns/1ps > $(SIM_BUILD)/units/$*.log 2>&1 \
	  || (tail -n 20 $(SIM_BUILD)/units/$*.log; echo "units: $* FAILED"; exit 1)
	@tail -n 1 $(SIM_BUILD)/units/$*.log
	@touch $@

pair: $(SIM_BUILD)/pair.passed

$(SIM_BUILD)/pair.passed: tb/pair.f tb/pair_tb.sv $(wildcard tb/*.sv rtl/*.sv)
	@mkdir -p $(@D)
	@echo "pair: two engines on one link"
	@FLOW_HOME=$(FLOW_HOME) $(POPPY) sim -f tb/pair.f --top pair_tb --timescale 1ns/1ps > $(SIM_BUILD)/pair.log 2>&1 \
	  || (tail -n 20 $(SIM_BUILD)/pair.log; echo "pair: FAILED"; exit 1)
	@tail -n 1 $(SIM_BUILD)/pair.log
	@touch $@
