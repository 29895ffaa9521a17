# Hold buffer census of both routed levels, in laypnr
#
# flow/flow.mk sets the folders and final stages of both levels. The census
# reads the routed databases and never writes them, and it never starts the
# flow: it fails on a database that the flow has not made.

HOLD_LAYPNR ?= laypnr -threads 2 -no_init
PYTHON ?= python3

HOLD_BUILD := build/hold-census
HOLD_BAD := $(HOLD_BUILD)/bad
# Run names for the summary, such as HOLD_RUNS="partition=P5 engine=E9"
HOLD_RUNS ?=
HOLD_PARTITION_DB := $(PARTITION_BUILD)/$(PARTITION_FINAL).odb
HOLD_ENGINE_DB := $(ENGINE_BUILD)/$(ENGINE_FINAL).odb

# Repair stages by the DEF that each leaves
HOLD_STAGES := --stage partition "clock tree" $(PARTITION_BUILD)/4_cts.def --last-stage partition "global routes" \
  --stage engine "clock tree" $(ENGINE_BUILD)/4_cts.def
ifeq ($(ENGINE_FINAL),6_final)
HOLD_STAGES += --last-stage engine routing
else
HOLD_STAGES += --stage engine routing $(ENGINE_BUILD)/6_final.def --last-stage engine ECO
endif

.PHONY: hold-census hold-census-bad

# One census session: level, database, report base, buffer list
hold_session = echo "hold census: $(1) from $(2)"; \
  test -f $(2) || { echo "hold census: FAIL, $(2) is missing"; exit 1; }; \
  CENSUS_LEVEL=$(1) CENSUS_DB=$(2) REPORT=$(3) CENSUS_LIST=$(4) PARTITION_VIEWS=$(PARTITION_VIEWS) \
  $(HOLD_LAYPNR) -log $(3).log -exit flow/lib/hold_census.tcl > $(3).out 2>&1; status=$$?; \
  grep -h '^hold census' $(3).out; \
  if [ $$status -ne 0 ]; then tail -5 $(3).out; exit $$status; fi

# Both levels, then the top's ECO buffers alone, then the reports
hold-census:
	@mkdir -p $(HOLD_BUILD)
	@rm -f $(HOLD_BUILD)/*.tsv $(HOLD_BUILD)/*.rpt $(HOLD_BUILD)/summary.rst
	@$(call hold_session,partition,$(HOLD_PARTITION_DB),$(HOLD_BUILD)/partition,)
	@$(call hold_session,engine,$(HOLD_ENGINE_DB),$(HOLD_BUILD)/engine,)
ifneq ($(ENGINE_FINAL),6_final)
	@$(PYTHON) scripts/hold_census.py list --before $(ENGINE_BUILD)/6_final.def --after $(ENGINE_BUILD)/$(ENGINE_FINAL).def \
	  --out $(HOLD_BUILD)/engine_eco.list
	@$(call hold_session,engine,$(HOLD_ENGINE_DB),$(HOLD_BUILD)/engine_eco,$(HOLD_BUILD)/engine_eco.list)
endif
	@$(PYTHON) scripts/hold_census.py summary --partition $(HOLD_BUILD)/partition.tsv --engine $(HOLD_BUILD)/engine.tsv \
	  $(if $(filter 6_final,$(ENGINE_FINAL)),,--eco $(HOLD_BUILD)/engine_eco.tsv) $(HOLD_STAGES) \
	  $(foreach pair,$(HOLD_RUNS),--run $(subst =, ,$(pair))) \
	  --out $(HOLD_BUILD)/summary.rst

# Bad inputs, each of which must stop the census with its own message
hold-census-bad: tests/cases/hold_not_buffers.list tests/cases/hold_cut_short.tsv tests/cases/hold_skew_missing.tsv
	@mkdir -p $(HOLD_BAD)
	@if ($(call hold_session,partition,$(HOLD_PARTITION_DB),$(HOLD_BAD)/not_buffers,tests/cases/hold_not_buffers.list)); then \
	  echo "hold census: a list without hold buffers passed, though it must fail"; exit 1; \
	elif grep -q 'no hold buffer found' $(HOLD_BAD)/not_buffers.out; then \
	  echo "hold census: a list without hold buffers failed, as it must"; \
	else \
	  echo "hold census: a list without hold buffers failed for another reason"; exit 1; \
	fi
	@if ($(call hold_session,partition,$(PARTITION_BUILD)/3_place.odb,$(HOLD_BAD)/placed,)); then \
	  echo "hold census: a placed database passed, though it must fail"; exit 1; \
	elif grep -q 'have no routed wire' $(HOLD_BAD)/placed.out; then \
	  echo "hold census: a placed database failed, as it must"; \
	else \
	  echo "hold census: a placed database failed for another reason"; exit 1; \
	fi
	@if $(PYTHON) scripts/hold_census.py summary --partition tests/cases/hold_cut_short.tsv \
	    --engine tests/cases/hold_cut_short.tsv --out $(HOLD_BAD)/cut_short.rst 2> $(HOLD_BAD)/cut_short.err; then \
	  echo "hold census: a census cut short passed, though it must fail"; exit 1; \
	elif grep -q "no 'done' record" $(HOLD_BAD)/cut_short.err; then \
	  grep -h "no 'done' record" $(HOLD_BAD)/cut_short.err; echo "hold census: a census cut short failed, as it must"; \
	else \
	  cat $(HOLD_BAD)/cut_short.err; echo "hold census: a census cut short failed for another reason"; exit 1; \
	fi
	@if $(PYTHON) scripts/hold_census.py summary --partition tests/cases/hold_skew_missing.tsv \
	    --engine tests/cases/hold_skew_missing.tsv --out $(HOLD_BAD)/skew_missing.rst 2> $(HOLD_BAD)/skew_missing.err; then \
	  echo "hold census: a scan link without its clocks passed, though it must fail"; exit 1; \
	elif grep -q "has no skew record" $(HOLD_BAD)/skew_missing.err; then \
	  grep -h "has no skew record" $(HOLD_BAD)/skew_missing.err; echo "hold census: a scan link without its clocks failed, as it must"; \
	else \
	  cat $(HOLD_BAD)/skew_missing.err; echo "hold census: a scan link without its clocks failed for another reason"; exit 1; \
	fi

# Memory clock leads and the slack of memory paths at both routed levels
MEMORY_BUILD := build/memory
memory_session = echo "memory paths: $(1) from $(2)"; \
  test -f $(2) || { echo "memory paths: FAIL, $(2) is missing"; exit 1; }; \
  MEMORY_LEVEL=$(1) MEMORY_DB=$(2) REPORT=$(MEMORY_BUILD)/$(1).tsv PARTITION_VIEWS=$(PARTITION_VIEWS) \
  $(HOLD_LAYPNR) -log $(MEMORY_BUILD)/$(1).log -exit flow/lib/memory_paths.tcl > $(MEMORY_BUILD)/$(1).out 2>&1; status=$$?; \
  grep -h '^memory paths' $(MEMORY_BUILD)/$(1).out; \
  if [ $$status -ne 0 ]; then tail -5 $(MEMORY_BUILD)/$(1).out; exit $$status; fi

.PHONY: memory-paths
memory-paths:
	@mkdir -p $(MEMORY_BUILD)
	@$(call memory_session,partition,$(HOLD_PARTITION_DB))
	@$(call memory_session,engine,$(HOLD_ENGINE_DB))
