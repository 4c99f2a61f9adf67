# slice views for the top, from the routed slice once it exists and from the
# slice with its clock tree until then
ABSTRACT := $(BUILD)/rdu_slice_abstract
SLICE_ABSTRACT_SOURCE ?= $(if $(wildcard $(SLICE)/6_final.odb),$(SLICE)/6_final.odb,$(SLICE)/5_cts.odb)
ABSTRACT_VIEWS := $(ABSTRACT)/rdu_slice.lef $(foreach corner,SS TT FF,$(ABSTRACT)/rdu_slice_$(corner).lib)

TOP_SDC := $(or $(FLOW_SDC),$(shell sed -n 's/^set sdc_file //p' $(TOP_SETUP)))
TOP_SDC_ALL := $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))rdu_top_common.sdc)
TOP_LEFS := $(LEFS) $(ABSTRACT)/rdu_slice.lef

define run_abstract
@mkdir -p $(ABSTRACT)/logs
FLOW_BLOCK=rdu_slice FLOW_SOURCE=$(SLICE_ABSTRACT_SOURCE) FLOW_VIEW=$(1) FLOW_OUT=$(ABSTRACT) \
	$(OPENROAD) flow/common/abstract.tcl 2>&1 | tee $(ABSTRACT)/logs/abstract_$(1).log
endef

define run_top_stage
@mkdir -p $(TOP)/logs
FLOW_BLOCK=rdu_top FLOW_BUILD=$(TOP) FLOW_SDC=$(FLOW_SDC) $(OPENROAD) flow/rdu_top/$(1).tcl 2>&1 | tee $(TOP)/logs/$(1).log
endef

.PHONY: abstract-slice floorplan-top pdn-top place-top cts-top groute-top route-top eco-top final-top clean-abstract

abstract-slice: $(ABSTRACT_VIEWS)
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/4_place.odb $(TOP)/reports/place.png
cts-top: $(TOP)/5_cts.odb
groute-top: $(TOP)/6_groute.odb
route-top: $(TOP)/6_route.odb
eco-top: $(TOP)/6_eco.odb
final-top: $(TOP)/6_final.gds $(TOP)/reports/route.png

# slice abstract and timing views, one session each
$(ABSTRACT)/abstract.stamp: $(SLICE_ABSTRACT_SOURCE) flow/common/abstract.tcl flow/common/platform.tcl \
		$(SLICE_SETUP) $(SLICE_SDC_ALL)
	$(stamp)

$(ABSTRACT)/rdu_slice.lef: $(ABSTRACT)/abstract.stamp
	$(call run_abstract,lef)

$(ABSTRACT)/rdu_slice_%.lib: $(ABSTRACT)/abstract.stamp
	$(call run_abstract,$*)

# top floorplan and power grid, through the common stages
$(TOP)/floorplan.stamp: $(TOP)/1_synth.v $(COMMON) flow/common/floorplan.tcl flow/common/scan.tcl \
		$(TOP_SETUP) flow/rdu_top/floorplan.tcl $(TOP_SDC_ALL) $(ABSTRACT)/rdu_slice.lef
	$(stamp)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_stage,rdu_top,$(TOP),floorplan)

$(TOP)/pdn.stamp: $(TOP)/2_floorplan.odb $(COMMON) flow/common/pdn.tcl $(TOP_SETUP) flow/rdu_top/pdn.tcl
	$(stamp)

$(TOP)/3_pdn.odb: $(TOP)/pdn.stamp
	$(call run_stage,rdu_top,$(TOP),pdn)

# placement of the top's own cells against the slices' slow view
$(TOP)/place.stamp: $(TOP)/3_pdn.odb $(COMMON) flow/common/scan.tcl $(TOP_SETUP) flow/rdu_top/place.tcl flow/rdu_top/stations.tcl flow/rdu_top/endpoints.tcl \
		$(TOP_SDC_ALL) $(ABSTRACT)/rdu_slice_SS.lib
	$(stamp)

$(TOP)/4_place.odb: $(TOP)/place.stamp
	$(call run_top_stage,place)

$(TOP)/reports/place.png: $(TOP)/4_place.odb flow/common/picture.py
	$(PYTHON) flow/common/picture.py $(TOP)/4_place.def $@ $(TOP_LEFS)

# clock: the scripted H-tree to the slice taps and the top's own register tree
$(TOP)/cts.stamp: $(TOP)/4_place.odb $(COMMON) $(TOP_SETUP) flow/rdu_top/cts.tcl flow/rdu_top/hold.tcl flow/rdu_top/clock.tcl flow/rdu_top/slice_view.tcl \
		$(TOP_SDC_ALL) $(foreach corner,SS FF,$(ABSTRACT)/rdu_slice_$(corner).lib)
	$(stamp)

$(TOP)/5_cts.odb: $(TOP)/cts.stamp
	$(call run_top_stage,cts)

# global route with the balance and the repair rounds, the best round kept
$(TOP)/groute.stamp: $(TOP)/5_cts.odb $(COMMON) flow/rdu_top/groute.tcl flow/rdu_top/hold.tcl flow/rdu_top/clock_balance.tcl \
		flow/rdu_top/slice_view.tcl flow/rdu_top/route_parasitics.tcl flow/rdu_top/layer_rc_signal.tcl flow/rdu_top/layer_rc_clock.tcl \
		$(TOP_SETUP) $(TOP_SDC_ALL) $(ABSTRACT)/rdu_slice.lef \
		$(foreach corner,SS FF,$(ABSTRACT)/rdu_slice_$(corner).lib)
	$(stamp)

$(TOP)/6_groute.odb: $(TOP)/groute.stamp
	$(call run_top_stage,groute)

# detailed route, signals over the slices on M7 and in their open M6 bands
$(TOP)/route.stamp: $(TOP)/6_groute.odb $(COMMON) flow/rdu_top/route.tcl $(TOP_SETUP)
	$(stamp)

$(TOP)/6_route.odb: $(TOP)/route.stamp
	$(call run_top_stage,route)

# ECO on the routed top, through the common stage with the slices' views
$(TOP)/extract.stamp: $(TOP)/6_route.odb $(COMMON) flow/common/extract.tcl $(TOP_SETUP)
	$(stamp)

$(TOP)/6_route.spef: $(TOP)/extract.stamp
	$(call run_stage,rdu_top,$(TOP),extract)

$(TOP)/eco.stamp: $(TOP)/6_route.odb $(TOP)/6_route.spef $(COMMON) flow/common/eco.tcl flow/common/eco_reroute.tcl flow/common/eco_route.tcl $(TOP_SETUP) $(TOP_SDC_ALL) \
		$(foreach corner,SS FF,$(ABSTRACT)/rdu_slice_$(corner).lib)
	$(stamp)

$(TOP)/6_eco.odb: $(TOP)/eco.stamp
	$(call run_stage,rdu_top,$(TOP),eco)

# trial of the ECO stage's hold buffers on the routed top that exists, in a
# folder of its own: the hold target is raised so that a top that meets hold
# takes buffers, and the routed paths of every net that the ECO did not cut
# are compared before and after. It builds nothing of the top and writes
# nothing into it.
ECO_TRIAL := $(BUILD)/eco_hold_trial
ECO_HOLD_TARGET ?= 8
.PHONY: eco-hold-trial
eco-hold-trial:
	@test -f $(TOP)/6_route.odb -a -f $(TOP)/6_route.spef || { echo "eco-hold-trial: no routed top in $(TOP)"; exit 1; }
	rm -rf $(ECO_TRIAL)
	mkdir -p $(ECO_TRIAL)/logs
	cp $(TOP)/6_route.odb $(TOP)/6_route.spef $(ECO_TRIAL)/
	ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) FLOW_BLOCK=rdu_top FLOW_BUILD=$(ECO_TRIAL) \
		$(OPENROAD) flow/common/eco.tcl 2>&1 | tee $(ECO_TRIAL)/logs/eco.log
	CHECK_DB=$(ECO_TRIAL)/6_route.odb CHECK_DEF=$(ECO_TRIAL)/6_route.def $(OPENROAD) scripts/write_def.tcl > $(ECO_TRIAL)/logs/def.log 2>&1
	CHECK_DB=$(ECO_TRIAL)/6_eco.odb CHECK_DEF=$(ECO_TRIAL)/6_eco.def $(OPENROAD) scripts/write_def.tcl >> $(ECO_TRIAL)/logs/def.log 2>&1
	$(PYTHON) scripts/untouched_wires.py $(ECO_TRIAL)/6_route.def $(ECO_TRIAL)/6_eco.def \
		--touched $(ECO_TRIAL)/6_eco_nets.txt 2>&1 | tee $(ECO_TRIAL)/logs/untouched_wires.log
	@grep -q '^hold buffers [1-9].* router violations 0$$' $(ECO_TRIAL)/reports/eco_summary.txt || \
		{ echo "eco-hold-trial: no hold buffer, or router violations left (reports/eco_summary.txt)"; exit 1; }

# late clock leaves to a faster flavour, fill, final database, DEF and
# netlist, timing at both corners
$(TOP)/final.stamp: $(TOP)/6_eco.odb $(TOP)/6_route.spef $(COMMON) $(TOP_SETUP) flow/rdu_top/final.tcl flow/rdu_top/clock_leaves.tcl $(TOP_SDC_ALL) \
		$(foreach corner,SS FF,$(ABSTRACT)/rdu_slice_$(corner).lib)
	$(stamp)

$(TOP)/6_final.odb: $(TOP)/final.stamp
	$(call run_top_stage,final)

# the routed slice's GDS is the hardened block once it exists; until then the
# slice stays an empty cell, like the fakeregfile inside it
TOP_GDS_FILES := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_GDS := $(wildcard $(SLICE)/6_final.gds)
TOP_EMPTY_CELLS := $(if $(SLICE_GDS),fakeregfile_.*,fakeregfile_.*|rdu_slice)

$(TOP)/6_final.gds: $(TOP)/6_final.odb flow/common/stream_gds.py $(SLICE_GDS)
	$(PYTHON) flow/common/stream_gds.py --def $(TOP)/6_final.def --out $@ --top rdu_top \
		--tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(TOP_GDS_FILES) --blocks $(SLICE_GDS) \
		--allow-empty '$(TOP_EMPTY_CELLS)' 2>&1 | tee $(TOP)/logs/stream.log

$(TOP)/reports/route.png: $(TOP)/6_final.odb flow/common/picture.py
	$(PYTHON) flow/common/picture.py $(TOP)/6_final.def $@ $(TOP_LEFS)

clean-abstract:
	rm -rf $(ABSTRACT)

# supply feed points for signoff's ir check, from the top's power grid; the
# generated file is committed
.PHONY: bumps-top
bumps-top: $(TOP)/3_pdn.odb flow/rdu_top/bumps.tcl
	FLOW_BLOCK=rdu_top FLOW_BUILD=$(TOP) $(OPENROAD) flow/rdu_top/bumps.tcl

# the global route's parasitics against the routed top's extraction, off the
# sign-off path: the estimate on 6_groute.odb with the platform's layer
# values and with the project's (route_parasitics.tcl), 6_route.spef on
# 6_route.odb, and a table of each against the extraction
PARASITICS := $(TOP)/parasitics
PARASITICS_INPUTS := $(TOP)/6_groute.odb $(TOP)/6_route.odb $(TOP)/6_route.spef flow/rdu_top/parasitics.tcl \
	flow/rdu_top/slice_view.tcl $(COMMON) $(TOP_SETUP) $(TOP_SDC_ALL) $(foreach corner,SS FF,$(ABSTRACT)/rdu_slice_$(corner).lib)
LAYER_RC := flow/rdu_top/route_parasitics.tcl flow/rdu_top/layer_rc_signal.tcl flow/rdu_top/layer_rc_clock.tcl
SET_RC := $(FLOW_HOME)/platforms/asap7/setRC.tcl
LAYER_RC_SOURCE ?= the routed top in $(TOP)

define parasitics_session
@mkdir -p $(PARASITICS)
FLOW_BLOCK=rdu_top FLOW_BUILD=$(TOP) PARASITICS_SOURCE=$(1) PARASITICS_OUT=$(PARASITICS)/$(2) PARASITICS_METHOD=$(3) \
	$(OPENROAD) flow/rdu_top/parasitics.tcl > $(PARASITICS)/$(2).log 2>&1
endef

.PHONY: parasitics-top layer-rc-top
parasitics-top: $(PARASITICS)/table_platform.txt $(PARASITICS)/table_project.txt

$(PARASITICS)/extracted/extracted_summary.txt: $(PARASITICS_INPUTS)
	$(call parasitics_session,extracted,extracted,platform)

$(PARASITICS)/platform/estimate_summary.txt: $(PARASITICS_INPUTS)
	$(call parasitics_session,estimate,platform,platform)

$(PARASITICS)/project/estimate_summary.txt: $(PARASITICS_INPUTS) $(LAYER_RC)
	$(call parasitics_session,estimate,project,project)

$(PARASITICS)/lengths/lengths_M7_SS.spef: $(PARASITICS_INPUTS)
	$(call parasitics_session,lengths,lengths,platform)

$(PARASITICS)/geometry.txt: $(TOP)/6_route.odb scripts/parasitics_geometry.py
	@mkdir -p $(@D)
	PARASITICS_BUILD=$(TOP) PARASITICS_GEOMETRY=$@ $(OPENROAD) -python scripts/parasitics_geometry.py

$(PARASITICS)/table_platform.txt: $(PARASITICS)/platform/estimate_summary.txt $(PARASITICS)/extracted/extracted_summary.txt \
		$(PARASITICS)/lengths/lengths_M7_SS.spef $(PARASITICS)/geometry.txt scripts/parasitics_table.py
	$(PYTHON) scripts/parasitics_table.py --estimate $(PARASITICS)/platform --extracted $(PARASITICS)/extracted \
		--spef $(TOP)/6_route.spef --geometry $(PARASITICS)/geometry.txt --guides $(TOP)/6_groute.guide \
		--lengths $(PARASITICS)/lengths --layer-rc $(SET_RC) > $@
	@cat $@

$(PARASITICS)/table_project.txt: $(PARASITICS)/project/estimate_summary.txt $(PARASITICS)/extracted/extracted_summary.txt \
		$(PARASITICS)/lengths/lengths_M7_SS.spef $(PARASITICS)/geometry.txt scripts/parasitics_table.py
	$(PYTHON) scripts/parasitics_table.py --estimate $(PARASITICS)/project --extracted $(PARASITICS)/extracted \
		--spef $(TOP)/6_route.spef --geometry $(PARASITICS)/geometry.txt --guides $(TOP)/6_groute.guide \
		--lengths $(PARASITICS)/lengths --layer-rc $(SET_RC) flow/rdu_top/layer_rc_signal.tcl --layer-rc-clock $(SET_RC) flow/rdu_top/layer_rc_clock.tcl > $@
	@cat $@

# the project's layer values, written into the flow from a routed top and
# its extraction; run by hand, and the files committed
layer-rc-top: $(PARASITICS)/lengths/lengths_M7_SS.spef $(PARASITICS)/geometry.txt scripts/layer_rc.py
	$(PYTHON) scripts/layer_rc.py --rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules --spef $(TOP)/6_route.spef \
		--lengths $(PARASITICS)/lengths --geometry $(PARASITICS)/geometry.txt --source "$(LAYER_RC_SOURCE)" --out flow/rdu_top
