# Tool calls of the layout flow: gatesyn, laypnr and eqcheck
#
# flow/flow.mk sets the folders, sources and scripts named here.

GATESYN ?= gatesyn
LAYPNR ?= laypnr -threads 4 -no_init
EQCHECK ?= eqcheck

# Run one layout script in its own session; show the log's end if it fails
layout = BUILD=$(1) PARTITION_BUILD=$(PARTITION_BUILD) PARTITION_VIEWS=$(PARTITION_VIEWS) LAYOUT_HOOK=tools/layout_hook.tcl $(4) $(LAYPNR) -log $(2) -exit $(3) > /dev/null \
  || (tail -20 $(2); exit 1)

# Views of the slow corner, as synthesis and the equivalence check read them
SLOW_LIBS := $(shell tclsh tools/libraries.tcl SS)

# Synthesis, at the slow corner
# Synthesis runs in a folder of its own, and the netlist and its stages are
# taken only when the netlist's content changes, so that an edit that leaves
# the netlist as it was (a comment, a check) does not rerun the layout.
take_netlist = if cmp -s $(1)/new/$(2).v $(1)/$(2).v; then \
    echo "synthesis: $(1)/$(2).v unchanged"; \
  else \
    rm -rf $(1)/stages && cp -r $(1)/new/stages $(1)/stages && cp $(1)/new/$(2).v $(1)/$(2).v; \
    echo "synthesis: $(1)/$(2).v changed"; \
  fi; touch $(1)/$(2).stamp

$(PARTITION_BUILD)/synth/buffer_partition.v: $(PARTITION_BUILD)/synth/buffer_partition.stamp ;

$(PARTITION_BUILD)/synth/buffer_partition.stamp: tools/synth.tcl flow/platform.tcl flow/partition/settings.tcl $(PARTITION_SDC) $(PARTITION_RTL)
	rm -rf $(@D)/new && mkdir -p $(@D)/new
	$(GATESYN) tools/synth.tcl level=partition top=buffer_partition out=$(@D)/new sdc=$(PARTITION_SDC) \
	  $(PARTITION_RTL) > $(@D)/new/synth.log 2>&1 || (tail -20 $(@D)/new/synth.log; exit 1)
	grep -h 'FLOW-040' $(@D)/new/synth.log
	$(call take_netlist,$(@D),buffer_partition)

$(ENGINE_BUILD)/synth/torus_engine.v: $(ENGINE_BUILD)/synth/torus_engine.stamp ;

$(ENGINE_BUILD)/synth/torus_engine.stamp: tools/synth.tcl flow/platform.tcl flow/engine/settings.tcl $(ENGINE_SDC) $(ENGINE_RTL) \
    $(PARTITION_LEF) $(PARTITION_LIB_HELD)
	rm -rf $(@D)/new && mkdir -p $(@D)/new
	$(GATESYN) tools/synth.tcl level=engine top=torus_engine out=$(@D)/new sdc=$(ENGINE_SDC) blackbox=buffer_partition \
	  block_lib=$(PARTITION_LIB_HELD) block_lef=$(PARTITION_LEF) \
	  $(ENGINE_RTL) > $(@D)/new/synth.log 2>&1 || (tail -20 $(@D)/new/synth.log; exit 1)
	grep -h 'FLOW-040' $(@D)/new/synth.log
	$(call take_netlist,$(@D),torus_engine)

# Layout stages; each saves a database and a DEF for the next
$(PARTITION_BUILD)/2_floorplan.odb $(PARTITION_BUILD)/2_floorplan.def &: \
    $(PARTITION_BUILD)/synth/buffer_partition.v $(PARTITION_SCRIPTS) flow/partition/floorplan.tcl flow/partition/pins.tcl flow/partition/pdn.tcl
	$(call layout,$(PARTITION_BUILD),$(PARTITION_BUILD)/floorplan.log,flow/partition/floorplan.tcl)

$(PARTITION_BUILD)/3_place.odb $(PARTITION_BUILD)/3_place.def $(PARTITION_BUILD)/3_place.v $(PARTITION_BUILD)/3_place.chains.rpt &: \
    $(PARTITION_BUILD)/2_floorplan.odb $(PARTITION_SCRIPTS) flow/partition/place.tcl
	$(call layout,$(PARTITION_BUILD),$(PARTITION_BUILD)/place.log,flow/partition/place.tcl)

$(PARTITION_BUILD)/4_cts.odb $(PARTITION_BUILD)/4_cts.def &: \
    $(PARTITION_BUILD)/3_place.odb $(PARTITION_SCRIPTS) tools/layout_hook.tcl flow/lib/clock.tcl flow/partition/cts.tcl
	$(call layout,$(PARTITION_BUILD),$(PARTITION_BUILD)/cts.log,flow/partition/cts.tcl)

$(PARTITION_BUILD)/5_route.odb $(PARTITION_BUILD)/5_route.def $(PARTITION_BUILD)/6_final.odb $(PARTITION_BUILD)/6_final.def $(PARTITION_BUILD)/6_final.v &: \
    $(PARTITION_BUILD)/4_cts.odb $(PARTITION_SCRIPTS) tools/layout_hook.tcl flow/partition/route.tcl
	$(call layout,$(PARTITION_BUILD),$(PARTITION_BUILD)/route.log,flow/partition/route.tcl)

# Partition views, one corner a session, on the routed partition's extracted wires
VIEW_SPEF := $(if $(filter 6_final,$(PARTITION_VIEW_STAGE)),$(PARTITION_BUILD)/6_final.spef)
view_inputs := $(PARTITION_BUILD)/$(PARTITION_VIEW_STAGE).odb $(VIEW_SPEF) $(PARTITION_VIEWS)/func_views.sdc flow/partition/views.tcl

$(PARTITION_LEF) $(PARTITION_LIB_SS) $(PARTITION_SLACK) $(PARTITION_VIEWS)/clock_insertion_SS.tsv &: $(view_inputs) flow/lib/slack.tcl
	$(call layout,$(PARTITION_BUILD),$(PARTITION_VIEWS)/SS.log,flow/partition/views.tcl,CORNER=SS VIEW_STAGE=$(PARTITION_VIEW_STAGE) VIEW_SPEF=$(VIEW_SPEF))

$(PARTITION_VIEWS)/buffer_partition_%.lib $(PARTITION_VIEWS)/clock_insertion_%.tsv: $(view_inputs)
	$(call layout,$(PARTITION_BUILD),$(PARTITION_VIEWS)/$*.log,flow/partition/views.tcl,CORNER=$* VIEW_STAGE=$(PARTITION_VIEW_STAGE) VIEW_SPEF=$(VIEW_SPEF))

# The views must refuse a routed partition whose nets have no wires
VIEWS_BAD := build/checks/bad/views
.PHONY: partition-views-bad
partition-views-bad: $(PARTITION_BUILD)/6_final.odb $(PARTITION_VIEWS)/func_views.sdc flow/partition/views.tcl
	mkdir -p $(VIEWS_BAD)
	cp $(PARTITION_VIEWS)/func_views.sdc $(VIEWS_BAD)/
	@echo "partition-views-bad: views from tests/cases/flat_clock_only.spef, expecting a refusal"
	@if BUILD=$(PARTITION_BUILD) VIEWS=$(VIEWS_BAD) CORNER=SS VIEW_STAGE=6_final VIEW_SPEF=tests/cases/flat_clock_only.spef \
	    $(LAYPNR) -log $(VIEWS_BAD)/SS.log -exit flow/partition/views.tcl > /dev/null; then \
	  echo "partition-views-bad: views were written without wires"; exit 1; fi
	@grep "loaded nets have no wires" $(VIEWS_BAD)/SS.log || (tail -5 $(VIEWS_BAD)/SS.log; exit 1)
	@echo "partition-views-bad: refused, as it must be"

$(ENGINE_BUILD)/2_floorplan.odb $(ENGINE_BUILD)/2_floorplan.def &: \
    $(ENGINE_BUILD)/synth/torus_engine.v $(ENGINE_SCRIPTS) tools/layout_hook.tcl flow/engine/floorplan.tcl flow/engine/pdn.tcl $(PARTITION_LEF)
	$(call layout,$(ENGINE_BUILD),$(ENGINE_BUILD)/floorplan.log,flow/engine/floorplan.tcl)

$(ENGINE_BUILD)/3_place.odb $(ENGINE_BUILD)/3_place.def $(ENGINE_BUILD)/3_place.v $(ENGINE_BUILD)/3_place.chains.rpt &: \
    $(ENGINE_BUILD)/2_floorplan.odb $(ENGINE_SCRIPTS) flow/engine/place.tcl
	$(call layout,$(ENGINE_BUILD),$(ENGINE_BUILD)/place.log,flow/engine/place.tcl)

$(ENGINE_BUILD)/4_cts.odb $(ENGINE_BUILD)/4_cts.def &: \
    $(ENGINE_BUILD)/3_place.odb $(ENGINE_SCRIPTS) tools/layout_hook.tcl flow/lib/clock.tcl flow/engine/cts.tcl $(PARTITION_LIB_FF) $(PARTITION_INSERTION)
	$(call layout,$(ENGINE_BUILD),$(ENGINE_BUILD)/cts.log,flow/engine/cts.tcl)

$(ENGINE_BUILD)/5_route.odb $(ENGINE_BUILD)/5_route.def $(ENGINE_BUILD)/6_final.odb $(ENGINE_BUILD)/6_final.def $(ENGINE_BUILD)/6_final.v &: \
    $(ENGINE_BUILD)/4_cts.odb $(ENGINE_SCRIPTS) tools/layout_hook.tcl flow/engine/route.tcl
	$(call layout,$(ENGINE_BUILD),$(ENGINE_BUILD)/route.log,flow/engine/route.tcl)

$(ENGINE_BUILD)/7_eco.odb $(ENGINE_BUILD)/7_eco.def $(ENGINE_BUILD)/7_eco.v &: \
    $(ENGINE_BUILD)/6_final.odb $(ENGINE_SCRIPTS) tools/layout_hook.tcl flow/engine/eco.tcl
	$(call layout,$(ENGINE_BUILD),$(ENGINE_BUILD)/eco.log,flow/engine/eco.tcl)

# Equivalence of the placed netlist with the RTL, scan held off and the scan
# outputs left out of both sides. eqcheck refuses paths through links, so it
# runs in the real folder with its inputs one folder below.
define equivalence
	rm -rf $(1)/equiv && mkdir -p $(1)/equiv/in
	$(GATESYN) ref --top $(2) $(addprefix --lib ,$(SLOW_LIBS) $(3)) $(5) --remove-port scan_out \
	  --findings $(1)/equiv/in/findings.txt -o $(1)/equiv/in/ref.v $(6) > $(1)/equiv/ref.log 2>&1 \
	  || (tail -20 $(1)/equiv/ref.log; exit 1)
	$(PYTHON) tools/equiv_job.py --top $(2) --netlist $(1)/3_place.v --folder $(1)/equiv \
	  --findings $(1)/equiv/in/findings.txt $(addprefix --lib ,$(SLOW_LIBS) $(3)) \
	  --remove-port scan_out --hold scan_en=0 $(4)
	cp -r $(1)/synth/stages $(1)/equiv/in/stages
	cd $$(readlink -f $(1)/equiv) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log; exit $$status
	touch $(1)/equiv/passed
endef

$(PARTITION_BUILD)/equiv/passed: $(PARTITION_BUILD)/3_place.v tools/equiv_job.py
	$(call equivalence,$(PARTITION_BUILD),buffer_partition,,--clock clk,,$(PARTITION_RTL))

$(ENGINE_BUILD)/equiv/passed: $(ENGINE_BUILD)/3_place.v tools/equiv_job.py
	$(call equivalence,$(ENGINE_BUILD),torus_engine,$(PARTITION_LIB_SS),--clock clk --clock axi_clk,--blackbox buffer_partition,$(ENGINE_RTL))

# Hand-off views of each routed level: SPEF, netlist and constraints
$(PARTITION_BUILD)/6_final.spef $(PARTITION_BUILD)/6_final.sdc &: $(PARTITION_BUILD)/6_final.odb flow/lib/handoff.tcl $(PARTITION_SDC)
	$(call layout,$(PARTITION_BUILD),$(PARTITION_BUILD)/handoff.log,flow/lib/handoff.tcl,LEVEL=partition STAGE=6_final)

$(ENGINE_BUILD)/7_eco.spef $(ENGINE_BUILD)/7_eco.sdc &: $(ENGINE_BUILD)/7_eco.odb flow/lib/handoff.tcl $(ENGINE_SDC) $(PARTITION_LIB_SS)
	$(call layout,$(ENGINE_BUILD),$(ENGINE_BUILD)/handoff.log,flow/lib/handoff.tcl,LEVEL=engine STAGE=7_eco)
