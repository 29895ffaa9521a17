# Torus packet engine build

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_BUILD := build/signoff-runs
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include flow/pictures.mk
include tools/tools.mk
include tools/sim.mk
include tools/flat.mk
include tools/checks.mk
include tools/hold.mk
include tools/handoff.mk

.PHONY: help test ci lock bench mutants coverage early model model-tests units pair place pictures signoff clean \
        link-pins link-pins-check

help:
	@echo "make test       what CI runs: lock, design, bench, mutants, coverage, models' tests, own checks' bad inputs, flow to placement, equivalence, early checks"
	@echo "make units      unit testbenches"
	@echo "make units-bad  unit testbenches on RTL copies with the faults of tests/cases"
	@echo "make handoff    hand-off folder build/handoff: both levels' databases, GDS, netlists, SPEF, SDC by mode, LEF and Liberty at SS, TT, FF, read back, with MANIFEST.rst"
	@echo "make handoff-bad  the read-back refuses the cuts of tests/cases/handoff_cuts.tsv"
	@echo "make floorplan-images  floorplan pictures of both placed levels (doc/images)"
	@echo "make size-table  cells per unit at synthesis, placed and routed (size-table-bad: its bad inputs)"
	@echo "make hold-census hold buffers of both routed levels by cause, margin and clock skew (hold-census-bad: its bad inputs)"
	@echo "make memory-paths  memory clock leads and the slack of memory paths at both routed levels"
	@echo "make feedthrough-places  distances of the link feedthrough registers from the partition's edges (feedthrough-places-bad: its bad input)"
	@echo "make budgets BUDGETS_RUN=NAME  the partition's port budgets against flat timing, into doc/budgets.rst (budgets-bad: its bad input)"
	@echo "make pair       two-engine testbench"
	@echo "make model      protocol models (outside CI)"
	@echo "make place      both levels through placement, with pictures"
	@echo "make signoff    every level to GDS, the whole sign-off of each, and the own checks"
	@echo "make scan-shift scan shift through every chain of both levels (SCAN_STAGE=final|placed)"
	@echo "make four-state four-state reset run of the RTL from X (four-state-netlist: on the netlists)"
	@echo "make flat-timing both levels timed flat in both modes at SS and FF (flat-timing-bad: its bad inputs)"
	@echo "make own-checks  SLVT share, idle power against full load and the summed IR drop (own-checks-bad)"
	@echo "make partition-views-bad  the partition's views refuse a SPEF without the routed wires"
	@echo "make held-view-bad  the held slow view (budgets) refuses a port slack file cut short"
	@echo "make link-pins  the link pin order for the PCS, from the placed top (link-pins-check: held to the committed order)"

# Sign-off groups that need only the sources
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/partition.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/partition-bench
	$(SIGNOFF) run signoff/engine.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/engine-bench

mutants:
	$(SIGNOFF) run signoff/engine.toml --only mutants -j 8 --out $(SIGNOFF_BUILD)/engine-mutants

coverage:
	$(SIGNOFF) run signoff/partition.toml --only coverage -j 4 --out $(SIGNOFF_BUILD)/partition-coverage
	$(SIGNOFF) run signoff/engine.toml --only coverage -j 4 --out $(SIGNOFF_BUILD)/engine-coverage

# Constraints and taps of each level before routing
early: $(PARTITION_BUILD)/3_place.def $(ENGINE_BUILD)/synth/torus_engine.v partition-views
	$(SIGNOFF) run signoff/partition.toml --early $(PARTITION_BUILD)/3_place.def --out $(SIGNOFF_BUILD)/partition-early
	$(SIGNOFF) run signoff/engine.toml -D views=$(PARTITION_VIEW_STAGE) --early $(ENGINE_BUILD)/synth/torus_engine.v --out $(SIGNOFF_BUILD)/engine-early

model-tests:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/rate_estimate.py

# Both levels through global placement, with their checks and pictures
place: flow-place flow-pictures

# CI's steps; the top's early check reads views of the placed partition
test:
	$(MAKE) lock bench mutants coverage model-tests units units-bad own-checks-bad flow-ci
	$(MAKE) early held-view-bad PARTITION_VIEW_STAGE=3_place

ci: test

clean:
	rm -rf build/*

# Protocol models: the link's messages and the accumulation lane's pipeline
MODEL_BUILD := build/model
MURPHI_MODELS := link lane

model:
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MURPHI_MODELS); do \
	  echo "model: checking murphi/$$name.m"; \
	  rumur --threads 4 --output $(MODEL_BUILD)/$$name.c murphi/$$name.m; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  if timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -E "No error found|states," $(MODEL_BUILD)/$$name.log; \
	  else \
	    tail -n 20 $(MODEL_BUILD)/$$name.log; \
	    echo "model: murphi/$$name.m FAILED, log in $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

# Small pictures of both routed levels for the documents
doc-images: $(PARTITION_BUILD)/6_final.def $(ENGINE_BUILD)/7_eco.def flow/lib/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(PARTITION_BUILD)/6_final.def PNG=doc/images/partition_route.png PICTURE_WIDTH=360 BLOCK_LEFS="" \
	  openroad -no_splash -threads 4 -exit flow/lib/picture.tcl > $(PARTITION_BUILD)/doc_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(ENGINE_BUILD)/7_eco.def PNG=doc/images/engine_route.png PICTURE_WIDTH=480 BLOCK_LEFS="$(PARTITION_LEF)" \
	  openroad -no_splash -threads 4 -exit flow/lib/picture.tcl > $(ENGINE_BUILD)/doc_picture.log 2>&1

# Link pin order for the PCS, from the placed top
link-pins: $(ENGINE_BUILD)/7_eco.def scripts/link_pins.py
	$(PYTHON) scripts/link_pins.py --def $(ENGINE_BUILD)/7_eco.def --out doc/link_pins.rst

# Hold the committed order to the placed top, and refuse the swapped case
link-pins-check: $(ENGINE_BUILD)/7_eco.def scripts/link_pins.py doc/link_pins.rst tests/cases/link_pins_swapped.rst
	$(PYTHON) scripts/link_pins.py --def $(ENGINE_BUILD)/7_eco.def --check doc/link_pins.rst
	@echo "link pins: expecting a failure on tests/cases/link_pins_swapped.rst"
	@output=$$($(PYTHON) scripts/link_pins.py --def $(ENGINE_BUILD)/7_eco.def \
	    --check tests/cases/link_pins_swapped.rst 2>&1); status=$$?; echo "$$output"; \
	  if [ $$status -eq 1 ] && grep -q "FAIL tests/cases/link_pins_swapped.rst line .* differs from the DEF" <<< "$$output"; then \
	    echo "link pins: the swapped order was refused, as it must be"; \
	  else \
	    echo "link pins: the swapped order was not refused for that reason (exit status $$status)"; exit 1; \
	  fi

# Every level to GDS with its hand-off views, the whole sign-off of each level
# in turn, and the checks of the project's own. SIGNOFF_ARGS passes options
# to both sign-off runs, such as --release or --record, and SIGNOFF_JOBS
# gives them their cores. Every step runs, and the target fails if any of
# them failed.
SIGNOFF_STEPS := \
  "$(SIGNOFF) run signoff/partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_BUILD)/partition" \
  "$(SIGNOFF) run signoff/engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_BUILD)/engine" \
  "$(MAKE) scan-shift" "$(MAKE) four-state" "$(MAKE) flat-timing" "$(MAKE) budget-windows-bad" "$(MAKE) own-checks" \
  "$(MAKE) partition-views-bad" "$(MAKE) held-view-bad" "$(MAKE) link-pins-check" "$(MAKE) handoff" "$(MAKE) handoff-bad"

signoff: partition-gds engine-gds partition-views $(PARTITION_BUILD)/6_final.spef $(ENGINE_BUILD)/7_eco.spef
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  eval "$$step" || { echo "signoff: FAILED: $$step"; failed=$$((failed + 1)); }; \
	done; echo "signoff: $$failed steps failed"; [ $$failed -eq 0 ]

# Cells per unit at synthesis, placed and routed, for the specification's size table
.PHONY: size-table size-table-bad
SIZE_BUILD := build/size
SIZE_LEVELS := --level partition $(SIZE_PARTITION_RUN) 4 $(PARTITION_BUILD)/synth/buffer_partition.v $(PARTITION_BUILD)/3_place.def $(PARTITION_BUILD)/$(PARTITION_FINAL).def \
  --level top $(SIZE_ENGINE_RUN) 1 $(ENGINE_BUILD)/synth/torus_engine.v $(ENGINE_BUILD)/3_place.def $(ENGINE_BUILD)/$(ENGINE_FINAL).def
SIZE_PARTITION_RUN ?= P5
SIZE_ENGINE_RUN ?= E9

size-table:
	@mkdir -p $(SIZE_BUILD)
	$(PYTHON) scripts/size_table.py --lef $(CELL_LEFS) $(PARTITION_LEF) $(SIZE_LEVELS) --plan partition 23000 --plan top 17000 \
	  --out $(SIZE_BUILD)/size_table.rst --detail $(SIZE_BUILD)/size_detail.txt

size-table-bad:
	@mkdir -p $(SIZE_BUILD)
	@! $(PYTHON) scripts/size_table.py --lef $(CELL_LEFS) --level partition case 4 tests/cases/size_unknown_unit.v $(PARTITION_BUILD)/3_place.def $(PARTITION_BUILD)/$(PARTITION_FINAL).def > $(SIZE_BUILD)/bad_unit.log
	@grep -q "FAIL .*belongs to no unit" $(SIZE_BUILD)/bad_unit.log
	@! $(PYTHON) scripts/size_table.py --lef $(CELL_LEFS) --level partition case 4 $(PARTITION_BUILD)/synth/buffer_partition.v tests/cases/size_cut_component.def $(PARTITION_BUILD)/$(PARTITION_FINAL).def > $(SIZE_BUILD)/bad_cut.log
	@grep -q "FAIL .*component cannot be read" $(SIZE_BUILD)/bad_cut.log
	@echo "size-table-bad: both cases refused"
