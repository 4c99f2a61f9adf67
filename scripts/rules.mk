# the project's own checks, on the final databases unless pointed elsewhere
CHECKS := $(BUILD)/checks
CHECK_SLICE_DB ?= $(SLICE)/6_final.odb
CHECK_TOP_DB ?= $(TOP)/6_final.odb
CHECK_SLICE_NETLIST ?= $(SLICE)/6_final.v
CHECK_TOP_NETLIST ?= $(TOP)/6_final.v
CHECK_SLICE_LIBS ?= $(BUILD)/rdu_slice_abstract/rdu_slice_%CORNER%.lib
CHECK_DESIGN ?= design.json

# flat timing reads the layouts and parasitics that signoff extracted at each level
FLAT_SIGNOFF ?= $(BUILD)/signoff
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/rdu_top/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SIGNOFF)/rdu_slice/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF)/rdu_top/parasitics/%CORNER%.spef
FLAT_SLICE_SPEF ?= $(FLAT_SIGNOFF)/rdu_slice/parasitics/%CORNER%.spef
STA ?= sta -no_init -no_splash -exit

define own_check
@mkdir -p $(CHECKS)
$(2) 2>&1 | tee $(CHECKS)/$(1).log
endef

.PHONY: own-checks-slice own-checks-top fourstate scan-shift-slice scan-shift-top flat-timing flat-timing-trial \
	hold-buffers-slice hold-buffers-top slvt-share-slice slvt-share-top clock-slew-slice clock-slew-top top-floorplan

own-checks-slice: scan-shift-slice hold-buffers-slice slvt-share-slice clock-slew-slice

own-checks-top: fourstate scan-shift-top flat-timing hold-buffers-top slvt-share-top clock-slew-top top-floorplan

fourstate:
	$(call own_check,fourstate,CHECK_DESIGN=$(CHECK_DESIGN) CHECK_WORK=$(CHECKS)/fourstate scripts/fourstate.sh)

# scan shift through every chain, the slices' chains inside the top's
scan-shift-slice:
	$(call own_check,scan_shift_slice,$(PYTHON) scripts/scan_shift.py $(CHECK_SLICE_NETLIST) rdu_slice --work $(CHECKS)/scan_shift)

scan-shift-top:
	$(call own_check,scan_shift_top,$(PYTHON) scripts/scan_shift.py $(CHECK_TOP_NETLIST) rdu_top \
		--blocks $(CHECK_SLICE_NETLIST) --work $(CHECKS)/scan_shift)

flat-timing:
	$(call own_check,flat_timing,CHECK_WORK=$(CHECKS)/flat_timing CHECK_JOBS=$(THREADS) \
		CHECK_TOP_NETLIST=$(FLAT_TOP_NETLIST) CHECK_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
		CHECK_TOP_SPEF=$(FLAT_TOP_SPEF) CHECK_SLICE_SPEF=$(FLAT_SLICE_SPEF) $(STA) scripts/flat_timing.tcl)

# placed databases with estimated parasitics, before the routed levels exist
flat-timing-trial:
	$(call own_check,flat_timing_trial,CHECK_WORK=$(CHECKS)/flat_timing CHECK_JOBS=$(THREADS) CHECK_TRIAL=1 \
		$(STA) scripts/flat_timing.tcl)

hold-buffers-slice:
	$(call own_check,hold_buffers_slice,CHECK_BLOCK=rdu_slice CHECK_DB=$(CHECK_SLICE_DB) \
		$(OPENROAD) scripts/hold_buffers.tcl)

hold-buffers-top:
	$(call own_check,hold_buffers_top,CHECK_BLOCK=rdu_top CHECK_DB=$(CHECK_TOP_DB) \
		CHECK_BLOCKS=rdu_slice=$(CHECK_SLICE_DB) $(OPENROAD) scripts/hold_buffers.tcl)

slvt-share-slice:
	$(call own_check,slvt_share_slice,CHECK_BLOCK=rdu_slice CHECK_DB=$(CHECK_SLICE_DB) \
		$(OPENROAD) scripts/slvt_share.tcl)

slvt-share-top:
	$(call own_check,slvt_share_top,CHECK_BLOCK=rdu_top CHECK_DB=$(CHECK_TOP_DB) \
		CHECK_BLOCKS=rdu_slice=$(CHECK_SLICE_DB) $(OPENROAD) scripts/slvt_share.tcl)

clock-slew-slice:
	$(call own_check,clock_slew_slice,CHECK_BLOCK=rdu_slice CHECK_DB=$(CHECK_SLICE_DB) CHECK_THREADS=$(THREADS) \
		$(OPENROAD) scripts/clock_slew.tcl)

clock-slew-top:
	$(call own_check,clock_slew_top,CHECK_BLOCK=rdu_top CHECK_DB=$(CHECK_TOP_DB) CHECK_THREADS=$(THREADS) \
		CHECK_BLOCK_LIBS=$(CHECK_SLICE_LIBS) $(OPENROAD) scripts/clock_slew.tcl)

top-floorplan:
	$(call own_check,top_floorplan,CHECK_BLOCK=rdu_top CHECK_DB=$(CHECK_TOP_DB) $(OPENROAD) scripts/top_floorplan.tcl)
