SLICE_GDS_FILES := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_SRAM_LIB := $(SLICE)/fakeregfile_128x64_no_power.lib
SLICE_SIGNOFF := $(BUILD)/signoff/rdu_slice

.PHONY: cts-slice route-slice eco-slice final-slice signoff-slice

cts-slice: $(SLICE)/5_cts.odb
route-slice: $(SLICE)/6_route.odb
eco-slice: $(SLICE)/6_eco.odb
final-slice: $(SLICE)/6_final.gds $(SLICE)/reports/route.png

# clock tree, with setup and hold repair at both corners
$(SLICE)/cts.stamp: $(SLICE)/4_place.odb $(COMMON) flow/common/cts.tcl flow/rdu_slice/clock.tcl \
		$(SLICE_SETUP) $(SLICE_SDC_ALL)
	$(stamp)

$(SLICE)/5_cts.odb: $(SLICE)/cts.stamp
	$(call run_stage,rdu_slice,$(SLICE),cts)

# global and detailed route
$(SLICE)/route.stamp: $(SLICE)/5_cts.odb $(COMMON) flow/common/route.tcl $(SLICE_SETUP)
	$(stamp)

$(SLICE)/6_route.odb: $(SLICE)/route.stamp
	$(call run_stage,rdu_slice,$(SLICE),route)

# ECO on the routed slice: setup and hold repair against extracted
# parasitics, then an incremental route
$(SLICE)/extract.stamp: $(SLICE)/6_route.odb $(COMMON) flow/common/extract.tcl $(SLICE_SETUP)
	$(stamp)

$(SLICE)/6_route.spef: $(SLICE)/extract.stamp
	$(call run_stage,rdu_slice,$(SLICE),extract)

$(SLICE)/eco.stamp: $(SLICE)/6_route.odb $(SLICE)/6_route.spef $(COMMON) flow/common/eco.tcl flow/common/eco_reroute.tcl flow/common/eco_route.tcl $(SLICE_SETUP) $(SLICE_SDC_ALL)
	$(stamp)

$(SLICE)/6_eco.odb: $(SLICE)/eco.stamp
	$(call run_stage,rdu_slice,$(SLICE),eco)

# fill, final database, DEF and netlist, then the GDS and a picture
$(SLICE)/final.stamp: $(SLICE)/6_eco.odb $(COMMON) flow/common/final.tcl $(SLICE_SETUP) $(SLICE_SDC_ALL)
	$(stamp)

$(SLICE)/6_final.odb: $(SLICE)/final.stamp
	$(call run_stage,rdu_slice,$(SLICE),final)

# the fakeregfile has no layout in the kit, so it stays an empty cell
$(SLICE)/6_final.gds: $(SLICE)/6_final.odb flow/common/stream_gds.py
	$(PYTHON) flow/common/stream_gds.py --def $(SLICE)/6_final.def --out $@ --top rdu_slice \
		--tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(LEFS) --gds $(SLICE_GDS_FILES) \
		--allow-empty 'fakeregfile_.*' 2>&1 | tee $(SLICE)/logs/stream.log

$(SLICE)/reports/route.png: $(SLICE)/6_final.odb flow/common/picture.py
	$(PYTHON) flow/common/picture.py $(SLICE)/6_final.def $@ $(LEFS)

# sign-off reads the SRAM without its own power, so that each counts power.macro_mw alone
$(SLICE_SRAM_LIB): scripts/sram_lib_without_power.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sram_lib_without_power.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

signoff-slice: $(SLICE)/6_final.gds $(SLICE_SRAM_LIB)
	signoff run signoff/rdu_slice.toml --out $(SLICE_SIGNOFF) -j $(THREADS)
