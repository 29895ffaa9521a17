# Layout flow: folders, sources, checks and pictures
#
# The rules that run synthesis, the router and the equivalence check are in
# tools/tools.mk, which uses the names set here.

FLOW_BUILD := build/flow
PARTITION_BUILD := build/partition-flow
PYTHON ?= python3
# A Python with the klayout module, for the GDS merge
PYTHON_EXE ?= python3

# RTL of each level: the design file's list, else every file of rtl/ with the
# package first. The memory models in rtl/sram are for simulation alone.
rtl_files = $(filter-out rtl/sram/%,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null || \
              echo rtl/engine_pkg.sv $(filter-out rtl/engine_pkg.sv,$(wildcard rtl/*.sv))))
PARTITION_RTL := $(call rtl_files,designs/partition.json)
ENGINE_RTL := $(call rtl_files,designs/engine.json)

PARTITION_SDC := flow/constraints/partition_func.sdc
ENGINE_SDC := flow/constraints/engine_func.sdc
FLOW_LIB := flow/platform.tcl flow/lib/flow.tcl flow/lib/scan.tcl

# Files that each level's stages read
PARTITION_SCRIPTS := $(FLOW_LIB) flow/partition/settings.tcl flow/partition/setup.tcl $(PARTITION_SDC)
ENGINE_SCRIPTS := $(FLOW_LIB) flow/engine/settings.tcl flow/engine/setup.tcl $(ENGINE_SDC)

# Views of the partition that the top reads: from the routed partition, or,
# in CI, from the placed one (PARTITION_VIEW_STAGE=3_place)
PARTITION_VIEW_STAGE ?= 6_final
PARTITION_VIEWS := $(PARTITION_BUILD)/views/$(PARTITION_VIEW_STAGE)
PARTITION_LEF := $(PARTITION_VIEWS)/buffer_partition.lef
PARTITION_LIB_SS := $(PARTITION_VIEWS)/buffer_partition_SS.lib
PARTITION_LIB_FF := $(PARTITION_VIEWS)/buffer_partition_FF.lib
PARTITION_LIB_TT := $(PARTITION_VIEWS)/buffer_partition_TT.lib
# The partition's worst setup slack behind each port, written with the slow
# view, and the slow view held to the budgets, which the top's flow reads
PARTITION_SLACK := $(PARTITION_VIEWS)/port_slack_SS.tsv
PARTITION_LIB_HELD := $(PARTITION_VIEWS)/buffer_partition_SS_held.lib
# The mean clock arrival at the partition's registers by the slew at its
# clock pin, which the top's clock stage balances against the spine
PARTITION_INSERTION := $(PARTITION_VIEWS)/clock_insertion_SS.tsv $(PARTITION_VIEWS)/clock_insertion_FF.tsv
ENGINE_SCRIPTS += $(PARTITION_LIB_HELD)

# Last stage of each level: the top's routed database takes an ECO
PARTITION_FINAL := 6_final
ENGINE_FINAL := 7_eco

# The top built on another stage's views has a folder of its own
ENGINE_BUILD := build/engine-flow$(if $(filter 6_final,$(PARTITION_VIEW_STAGE)),,-$(PARTITION_VIEW_STAGE))

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-route partition-gds \
        partition-views held-view-bad partition-equiv partition-check partition-picture \
        engine-synth engine-floorplan engine-place engine-cts engine-route engine-eco engine-gds engine-equiv engine-check engine-picture \
        flow-place flow-pictures flow-ci floorplan-check-test feedthrough-places feedthrough-places-bad

partition-synth: $(PARTITION_BUILD)/synth/buffer_partition.v
partition-floorplan: $(PARTITION_BUILD)/2_floorplan.odb
partition-place: $(PARTITION_BUILD)/3_place.odb
partition-cts: $(PARTITION_BUILD)/4_cts.odb
partition-route: $(PARTITION_BUILD)/6_final.def
partition-gds: $(PARTITION_BUILD)/6_final.gds
partition-views: $(PARTITION_LEF) $(PARTITION_LIB_SS) $(PARTITION_LIB_FF) $(PARTITION_LIB_TT) $(PARTITION_LIB_HELD) $(PARTITION_INSERTION)
partition-equiv: $(PARTITION_BUILD)/equiv/passed
partition-check: $(PARTITION_BUILD)/3_place.checked
partition-picture: $(PARTITION_BUILD)/3_place.png

engine-synth: $(ENGINE_BUILD)/synth/torus_engine.v
engine-floorplan: $(ENGINE_BUILD)/2_floorplan.odb
engine-place: $(ENGINE_BUILD)/3_place.odb
engine-cts: $(ENGINE_BUILD)/4_cts.odb
engine-route: $(ENGINE_BUILD)/6_final.def
engine-eco: $(ENGINE_BUILD)/7_eco.def
engine-gds: $(ENGINE_BUILD)/7_eco.gds
engine-equiv: $(ENGINE_BUILD)/equiv/passed
engine-check: $(ENGINE_BUILD)/3_place.checked
engine-picture: $(ENGINE_BUILD)/3_place.png

# Both levels through placement, with their checks and pictures
flow-place: partition-check engine-check
flow-pictures: partition-picture engine-picture

# CI: the partition through global placement and repair, held to the
# floorplan targets, and its netlist proved against the RTL
flow-ci: partition-check partition-equiv floorplan-check-test feedthrough-places-bad

# Constraints without the driving cells, for the partition's timing views
$(PARTITION_VIEWS)/func_views.sdc: $(PARTITION_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# The slow view held to the budgets: the late arcs of each port lifted by
# the partition's own setup slack behind it, so that the top's flow uses no
# more of the cycle than the budgets give it (see the page "Partition port
# budgets", section "Holding the top to the budgets")
$(PARTITION_LIB_HELD): $(PARTITION_LIB_SS) $(PARTITION_SLACK) scripts/held_view.py
	$(PYTHON) scripts/held_view.py --lib $(PARTITION_LIB_SS) --slack $(PARTITION_SLACK) --out $@

# The held view must refuse a slack file that is cut short
held-view-bad: $(PARTITION_LIB_SS) scripts/held_view.py tests/cases/held_slack_cut_short.tsv
	@mkdir -p build/checks/bad
	@echo "held-view-bad: the held view from tests/cases/held_slack_cut_short.tsv, expecting a refusal"
	@if $(PYTHON) scripts/held_view.py --lib $(PARTITION_LIB_SS) --slack tests/cases/held_slack_cut_short.tsv \
	    --out build/checks/bad/held.lib > build/checks/bad/held.log 2>&1; then \
	  echo "held-view-bad: a view was written from a cut-short file"; exit 1; fi
	@grep "FAIL .*is cut short" build/checks/bad/held.log || (cat build/checks/bad/held.log; exit 1)
	@echo "held-view-bad: refused, as it must be"

# Largest distance in um of a link feedthrough register from either edge of
# the partition (see the specification, "Partition boundary"), and the LEF
# views that give the registers' sizes
FEEDTHROUGH_REACH := 65
FEEDTHROUGH_LEFS = $(CELL_LEFS)

# Floorplan and scan targets of the placed design
$(PARTITION_BUILD)/3_place.checked: $(PARTITION_BUILD)/3_place.odb scripts/check_floorplan.py signoff/partition.limits.toml \
    scripts/feedthrough_places.py
	$(PYTHON) scripts/check_floorplan.py --level partition --def $(PARTITION_BUILD)/3_place.def \
	  --netlist $(PARTITION_BUILD)/synth/buffer_partition.v --settings flow/partition/settings.tcl \
	  --limits signoff/partition.limits.toml --chains $(PARTITION_BUILD)/3_place.chains.rpt
	$(PYTHON) scripts/feedthrough_places.py --def $(PARTITION_BUILD)/3_place.def --lef $(FEEDTHROUGH_LEFS) \
	  --edge both --limit $(FEEDTHROUGH_REACH)
	touch $@

# Places of the feedthrough registers in the routed partition, by group
feedthrough-places: $(PARTITION_BUILD)/$(PARTITION_FINAL).def scripts/feedthrough_places.py
	$(PYTHON) scripts/feedthrough_places.py --def $< --lef $(FEEDTHROUGH_LEFS) \
	  --edge both --limit $(FEEDTHROUGH_REACH) --out $(PARTITION_BUILD)/$(PARTITION_FINAL).feedthrough.rst

# The feedthrough check must refuse the placed partition under a bound of
# 20 um, which no register between the edges meets
feedthrough-places-bad: $(PARTITION_BUILD)/3_place.odb scripts/feedthrough_places.py
	@mkdir -p build/checks/bad
	@echo "feedthrough-places-bad: the placed partition against 20 um of both edges, expecting a refusal"
	@if $(PYTHON) scripts/feedthrough_places.py --def $(PARTITION_BUILD)/3_place.def --lef $(FEEDTHROUGH_LEFS) \
	    --edge both --limit 20 > build/checks/bad/feedthrough.log 2>&1; then \
	  cat build/checks/bad/feedthrough.log; echo "feedthrough-places-bad: the check passed a bound that no register meets"; exit 1; fi
	@grep "FAIL .* registers lie more than 20.0 um from the outer edge" build/checks/bad/feedthrough.log
	@grep "FAIL .* registers lie more than 20.0 um from the spine edge" build/checks/bad/feedthrough.log
	@echo "feedthrough-places-bad: refused, as it must be"

$(ENGINE_BUILD)/3_place.checked: $(ENGINE_BUILD)/3_place.odb scripts/check_floorplan.py signoff/engine.limits.toml
	$(PYTHON) scripts/check_floorplan.py --level engine --def $(ENGINE_BUILD)/3_place.def \
	  --settings flow/engine/settings.tcl \
	  --limits signoff/engine.limits.toml --chains $(ENGINE_BUILD)/3_place.chains.rpt \
	  --block-lef $(PARTITION_LEF)
	touch $@

# The floorplan check must refuse a layout that breaks its targets
floorplan-check-test: scripts/check_floorplan.py tests/cases/partition_bad_floorplan.def tests/cases/partition_bad_netlist.v
	@echo "floorplan check: expecting a failure on tests/cases/partition_bad_floorplan.def"
	@$(PYTHON) scripts/check_floorplan.py --level partition --def tests/cases/partition_bad_floorplan.def \
	    --netlist tests/cases/partition_bad_netlist.v --settings flow/partition/settings.tcl \
	    --limits signoff/partition.limits.toml > build/floorplan-check-test.log 2>&1; \
	  status=$$?; cat build/floorplan-check-test.log; \
	  if [ $$status -eq 0 ]; then echo "floorplan check: the bad floorplan passed"; exit 1; fi; \
	  for reason in "FAIL  outline" "FAIL  starting utilization" "FAIL  pin group" "FAIL  link pins"; do \
	    grep -q "$$reason" build/floorplan-check-test.log || { echo "floorplan check: no '$$reason' line"; exit 1; }; \
	  done
	@echo "floorplan check: the bad floorplan was refused, as it must be"

# GDS of the routed partition. The kit has no layout for its memories, which
# stay black boxes.
$(PARTITION_BUILD)/6_final.gds: $(PARTITION_BUILD)/6_final.def flow/lib/gds.py flow/platform.tcl
	$(PYTHON_EXE) flow/lib/gds.py --def $< --top buffer_partition --out $@ --allow-empty 'fake.*' \
	  > $(@:.gds=.gds.log) 2>&1 || (tail -20 $(@:.gds=.gds.log); exit 1)
	tail -1 $(@:.gds=.gds.log)

# GDS of the top after its ECO, with the partitions' GDS merged in
$(ENGINE_BUILD)/7_eco.gds: $(ENGINE_BUILD)/7_eco.def $(PARTITION_BUILD)/6_final.gds $(PARTITION_LEF) flow/lib/gds.py flow/platform.tcl
	$(PYTHON_EXE) flow/lib/gds.py --def $< --top torus_engine --out $@ --allow-empty 'fake.*' \
	  --lef $(PARTITION_LEF) --gds $(PARTITION_BUILD)/6_final.gds \
	  > $(@:.gds=.gds.log) 2>&1 || (tail -20 $(@:.gds=.gds.log); exit 1)
	tail -1 $(@:.gds=.gds.log)

# Pictures, drawn by OpenROAD from the DEF
$(PARTITION_BUILD)/%.png: $(PARTITION_BUILD)/%.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ BLOCK_LEFS="" \
	  openroad -no_splash -threads 4 -exit flow/lib/picture.tcl > $(@:.png=.picture.log) 2>&1

$(ENGINE_BUILD)/%.png: $(ENGINE_BUILD)/%.def $(PARTITION_LEF) flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ BLOCK_LEFS="$(PARTITION_LEF)" \
	  openroad -no_splash -threads 4 -exit flow/lib/picture.tcl > $(@:.png=.picture.log) 2>&1
