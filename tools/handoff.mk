# Hand-off views of both routed levels, their read-back and their manifest
#
# flow/flow.mk sets the folders of both levels. The hand-off never starts the
# flow: it copies what the flow has made and fails on a file that is missing.

HANDOFF ?= build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_BAD ?= $(HANDOFF)-bad
HANDOFF_LAYPNR ?= laypnr -threads 2 -no_init
HANDOFF_OPENROAD ?= openroad -no_splash -threads 2
PYTHON ?= python3
PYTHON_EXE ?= python3
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

HANDOFF_CORNERS := SS TT FF
HANDOFF_PARTITION := buffer_partition
HANDOFF_ENGINE := torus_engine

# Files taken as the flow wrote them: name in the hand-off, make target and
# the file that holds its rule, and the flow's file
HANDOFF_COPIES := \
  $(HANDOFF_PARTITION).odb,partition-route,tools/tools.mk,$(PARTITION_BUILD)/$(PARTITION_FINAL).odb \
  $(HANDOFF_PARTITION).gds,partition-gds,flow/flow.mk,$(PARTITION_BUILD)/$(PARTITION_FINAL).gds \
  $(HANDOFF_PARTITION).v,partition-route,tools/tools.mk,$(PARTITION_BUILD)/$(PARTITION_FINAL).v \
  $(HANDOFF_PARTITION).spef,$(PARTITION_BUILD)/$(PARTITION_FINAL).spef,tools/tools.mk,$(PARTITION_BUILD)/$(PARTITION_FINAL).spef \
  $(HANDOFF_PARTITION)_func.sdc,$(PARTITION_BUILD)/$(PARTITION_FINAL).spef,tools/tools.mk,$(PARTITION_BUILD)/$(PARTITION_FINAL).sdc \
  $(HANDOFF_PARTITION).lef,partition-views,tools/tools.mk,$(PARTITION_LEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION)_$(corner).lib,partition-views,tools/tools.mk,$(PARTITION_VIEWS)/$(HANDOFF_PARTITION)_$(corner).lib) \
  $(HANDOFF_ENGINE).odb,engine-eco,tools/tools.mk,$(ENGINE_BUILD)/$(ENGINE_FINAL).odb \
  $(HANDOFF_ENGINE).gds,engine-gds,flow/flow.mk,$(ENGINE_BUILD)/$(ENGINE_FINAL).gds \
  $(HANDOFF_ENGINE).v,engine-eco,tools/tools.mk,$(ENGINE_BUILD)/$(ENGINE_FINAL).v \
  $(HANDOFF_ENGINE).spef,$(ENGINE_BUILD)/$(ENGINE_FINAL).spef,tools/tools.mk,$(ENGINE_BUILD)/$(ENGINE_FINAL).spef \
  $(HANDOFF_ENGINE)_func.sdc,$(ENGINE_BUILD)/$(ENGINE_FINAL).spef,tools/tools.mk,$(ENGINE_BUILD)/$(ENGINE_FINAL).sdc

# Files that the rules below write, with the database that each session reads
HANDOFF_WRITTEN := \
  $(HANDOFF_PARTITION)_shift.sdc,handoff,tools/handoff.mk,$(HANDOFF_PARTITION).odb \
  $(HANDOFF_ENGINE)_shift.sdc,handoff,tools/handoff.mk,$(HANDOFF_ENGINE).odb \
  $(HANDOFF_ENGINE).lef,handoff,tools/handoff.mk,$(HANDOFF_ENGINE).odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE)_$(corner).lib,handoff,tools/handoff.mk,$(HANDOFF_ENGINE).odb)

handoff_comma := ,
handoff_name = $(firstword $(subst $(handoff_comma), ,$(1)))
HANDOFF_FILES := $(foreach entry,$(HANDOFF_COPIES) $(HANDOFF_WRITTEN),$(HANDOFF)/$(call handoff_name,$(entry)))

.PHONY: handoff handoff-copies handoff-views handoff-check handoff-manifest handoff-bad

# Copy, write the new views, read every view back, then list them
handoff:
	@$(HANDOFF_MAKE) handoff-copies
	@$(HANDOFF_MAKE) handoff-views
	@$(HANDOFF_MAKE) handoff-check
	@$(HANDOFF_MAKE) handoff-manifest

# Copy the flow's files, keeping their dates, so that a view made from a copy
# is made again only when the flow has rewritten its source. The partition's
# views are the routed ones only.
handoff-copies:
	@test "$(PARTITION_VIEW_STAGE)" = 6_final || { echo "handoff: FAIL, the partition's views must be from 6_final"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@for entry in $(HANDOFF_COPIES); do \
	  name=$${entry%%,*}; source=$${entry##*,}; \
	  test -s $$source || { echo "handoff: FAIL, $$source is missing or empty"; exit 1; }; \
	  cp -p -u $$source $(HANDOFF)/$$name; \
	  echo "handoff: $(HANDOFF)/$$name from $$source, written $$(date -r $$source '+%F %T')"; \
	done

# One router session; show the log's end if it fails
handoff_session = $(1) $(HANDOFF_LAYPNR) -log $(2) -exit $(3) > /dev/null || (tail -20 $(2); exit 1)

handoff-views: $(filter %_shift.sdc %.lef %.lib,$(foreach entry,$(HANDOFF_WRITTEN),$(HANDOFF)/$(call handoff_name,$(entry))))

# Scan shift constraints of each level, written as the functional ones are
$(HANDOFF)/$(HANDOFF_PARTITION)_shift.sdc: $(HANDOFF)/$(HANDOFF_PARTITION).odb flow/lib/handoff.tcl flow/constraints/partition_shift.sdc
	@echo "handoff: $@"
	@$(call handoff_session,BUILD=$(HANDOFF) STAGE=$(HANDOFF_PARTITION) LEVEL=partition MODE=shift SDC_OUT=$@,$(HANDOFF_WORK)/$(HANDOFF_PARTITION)_shift.log,flow/lib/handoff.tcl)

$(HANDOFF)/$(HANDOFF_ENGINE)_shift.sdc: $(HANDOFF)/$(HANDOFF_ENGINE).odb $(HANDOFF)/$(HANDOFF_PARTITION)_SS.lib flow/lib/handoff.tcl \
    flow/constraints/engine_shift.sdc
	@echo "handoff: $@"
	@$(call handoff_session,BUILD=$(HANDOFF) STAGE=$(HANDOFF_ENGINE) LEVEL=engine PARTITION_VIEWS=$(HANDOFF) MODE=shift SDC_OUT=$@,$(HANDOFF_WORK)/$(HANDOFF_ENGINE)_shift.log,flow/lib/handoff.tcl)

# The top's views, one corner a session, from constraints without driving
# cells, because the model would count the clock port's driver into every arc
$(HANDOFF_WORK)/$(HANDOFF_ENGINE)_views.sdc: flow/constraints/engine_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

handoff_view_inputs := $(HANDOFF)/$(HANDOFF_ENGINE).odb $(HANDOFF)/$(HANDOFF_ENGINE).spef $(HANDOFF_WORK)/$(HANDOFF_ENGINE)_views.sdc \
  flow/lib/handoff_views.tcl flow/lib/handoff_wires.tcl

handoff_view = @echo "handoff: $(HANDOFF)/$(HANDOFF_ENGINE)_$(1).lib"; \
  $(call handoff_session,HANDOFF=$(HANDOFF) LEVEL=engine CORNER=$(1) VIEW_SDC=$(HANDOFF_WORK)/$(HANDOFF_ENGINE)_views.sdc,$(HANDOFF_WORK)/$(HANDOFF_ENGINE)_$(1).log,flow/lib/handoff_views.tcl)

$(HANDOFF)/$(HANDOFF_ENGINE).lef $(HANDOFF)/$(HANDOFF_ENGINE)_SS.lib &: $(handoff_view_inputs) $(HANDOFF)/$(HANDOFF_PARTITION)_SS.lib
	$(call handoff_view,SS)

$(HANDOFF)/$(HANDOFF_ENGINE)_%.lib: $(handoff_view_inputs) $(HANDOFF)/$(HANDOFF_PARTITION)_%.lib
	$(call handoff_view,$*)

# Read one level's views back in OpenROAD; any error or warning outside the
# kit's own libraries fails it
HANDOFF_KNOWN_WARNINGS := STA-1212|STA-1111|STA-1140|ORD-2011

handoff_check = echo "handoff check: $(2) in $(1), log in $(3)"; \
  HANDOFF=$(1) DESIGN=$(2) BLOCKS="$(4)" $(HANDOFF_OPENROAD) -exit flow/lib/handoff_check.tcl > $(3) 2>&1; status=$$?; \
  grep -h '^handoff check: \(FAULT\|PASS\|FAIL\)' $(3); \
  unexpected=$$(grep -E '^\[(ERROR|WARNING)' $(3) | grep -v -E '$(HANDOFF_KNOWN_WARNINGS)'); \
  if [ -n "$$unexpected" ]; then echo "$$unexpected" | head -20; echo "handoff check: FAIL, $(2) logged errors or warnings"; status=1; fi; \
  if [ $$status -ne 0 ] || ! grep -q '^handoff check: PASS $(2)$$' $(3); then \
    tail -5 $(3); echo "handoff check: FAIL $(2) (exit status $$status)"; false; fi

handoff-check: $(HANDOFF_WORK)/check.passed

$(HANDOFF_WORK)/check.passed: $(HANDOFF_FILES) flow/lib/handoff_check.tcl flow/lib/handoff_wires.tcl
	@rm -f $@ && mkdir -p $(HANDOFF_WORK)
	@$(call handoff_check,$(HANDOFF),$(HANDOFF_PARTITION),$(HANDOFF_WORK)/check_$(HANDOFF_PARTITION).log,)
	@$(call handoff_check,$(HANDOFF),$(HANDOFF_ENGINE),$(HANDOFF_WORK)/check_$(HANDOFF_ENGINE).log,$(HANDOFF_PARTITION))
	@touch $@

# The manifest, from the files themselves once they have been read back
handoff-manifest: $(HANDOFF_WORK)/check.passed scripts/handoff_manifest.py
	$(PYTHON_EXE) scripts/handoff_manifest.py --folder $(HANDOFF) \
	  $(addprefix --entry ,$(HANDOFF_COPIES) $(HANDOFF_WRITTEN)) \
	  --views-sdc $(HANDOFF_PARTITION)=$(PARTITION_VIEWS)/func_views.sdc --views-sdc $(HANDOFF_ENGINE)=$(HANDOFF_WORK)/$(HANDOFF_ENGINE)_views.sdc \
	  --memory-libs $(shell tclsh tools/libraries.tcl TT | tr ' ' '\n' | grep fake) \
	  --out $(HANDOFF)/MANIFEST.rst

# The read-back must refuse each bad copy that tests/cases/handoff_cuts.tsv
# makes, and name every fault that the copy holds
define handoff_bad_case
	@echo "handoff-bad: $(1), expecting a failure"
	@if ($(call handoff_check,$(HANDOFF_BAD)/$(1),$(2),$(HANDOFF_BAD)/$(1).log,$(3))); then \
	  echo "handoff-bad: the $(1) case passed, though it must fail"; exit 1; fi
	@$(PYTHON) scripts/handoff_cut.py --cuts tests/cases/handoff_cuts.tsv --expect $(1) $(HANDOFF_BAD)/$(1).log
endef

handoff-bad: $(HANDOFF_FILES) scripts/handoff_cut.py tests/cases/handoff_cuts.tsv tests/cases/handoff_partition_no_cell.lib \
    flow/lib/handoff_check.tcl flow/lib/handoff_wires.tcl
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@$(PYTHON) scripts/handoff_cut.py --good $(HANDOFF) --bad $(HANDOFF_BAD) --cuts tests/cases/handoff_cuts.tsv
	$(call handoff_bad_case,engine,$(HANDOFF_ENGINE),$(HANDOFF_PARTITION))
	$(call handoff_bad_case,partition,$(HANDOFF_PARTITION),)
	@echo "handoff-bad: every case was refused for its own reasons, as it must be"
