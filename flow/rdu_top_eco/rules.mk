# release 1.1: the functional ECO of the routed top of release 1.0
TOP_ECO := $(BUILD)/rdu_top_eco
ECO_SRC := $(TOP_ECO)/src
ECO_DESIGN := designs/rdu_top_eco.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(shell find rtl tb eco -type f 2> /dev/null))
ECO_SIGNOFF := $(BUILD)/signoff/rdu_top_eco

# the design description names the patched copy under build/, as sign-off reads it
ECO_RTL := $(patsubst build/%,$(BUILD)/%,$(call design_files,$(ECO_DESIGN)))

.PHONY: src-eco synth-eco eco-function final-eco function-eco signoff-eco-verdict own-checks-eco \
	own-checks-eco-signed clean-eco

src-eco: $(ECO_SRC)/patches.sha256
synth-eco: $(TOP_ECO)/1_synth.v
eco-function: $(TOP_ECO)/6_eco.odb
final-eco: $(TOP_ECO)/6_final.gds

# patched copy of the sources
$(TOP_ECO)/src.stamp: $(ECO_SOURCES)
	$(stamp)

# a patch must apply exactly, since the sources under it are frozen
$(ECO_SRC)/patches.sha256: $(TOP_ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -a rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	for patch in $(ECO_PATCHES); do sha256sum $$patch; done > $@

# synthesis of the patched copy, with the top's own setup
define stamp_synth_eco
@mkdir -p $(@D)
@{ sha256sum $(filter-out %/setup.tcl,$^) $(ECO_RTL) | sed 's|  $(BUILD)/|  build/|'; sed '/^# constraints/,$$d' $(filter %/setup.tcl,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(TOP_ECO)/synth.stamp: $(ECO_DESIGN) $(ECO_SRC)/patches.sha256 flow/common/synth.tcl flow/common/platform.tcl $(TOP_SETUP)
	$(stamp_synth_eco)

$(TOP_ECO)/1_synth.v: $(TOP_ECO)/synth.stamp
	@mkdir -p $(@D)/logs
	@echo "yosys: rdu_top of release 1.1, log in $(@D)/logs/synth.log"
	@FLOW_BLOCK=rdu_top FLOW_BUILD=$(@D) FLOW_RTL="$(ECO_RTL)" $(YOSYS) -c flow/common/synth.tcl > $(@D)/logs/synth.log 2>&1
	@cat $(@D)/synth_counts.txt

# the read patch of the two registers whose input logic changes, mapped alone
ECO_READ_PATCH := $(TOP_ECO)/read_patch

$(ECO_READ_PATCH)/synth.stamp: flow/rdu_top_eco/read_patch.sv flow/rdu_top_eco/setup.tcl flow/common/synth.tcl flow/common/platform.tcl
	$(stamp)

$(ECO_READ_PATCH)/1_synth.v: $(ECO_READ_PATCH)/synth.stamp
	@mkdir -p $(@D)
	FLOW_BLOCK=rdu_top_eco FLOW_BUILD=$(@D) FLOW_RTL=flow/rdu_top_eco/read_patch.sv $(YOSYS) -c flow/common/synth.tcl > $(@D)/synth.log 2>&1

# the netlist patch: the new registers' fan-in from the patched synthesis and
# the read patch, joined to release 1.0's routed netlist
$(TOP_ECO)/patch.stamp: $(TOP)/1_synth.v $(TOP_ECO)/1_synth.v $(TOP)/6_final.odb $(ECO_READ_PATCH)/1_synth.v \
		flow/rdu_top_eco/read_patch.json flow/rdu_top_eco/netlist_patch.py
	$(stamp)

$(TOP_ECO)/6_patch.json: $(TOP_ECO)/patch.stamp
	@mkdir -p $(TOP_ECO)/logs
	$(PYTHON) flow/rdu_top_eco/netlist_patch.py patch --release-synth $(TOP)/1_synth.v --eco-synth $(TOP_ECO)/1_synth.v \
		--routed $(TOP)/6_final.v --module $(ECO_READ_PATCH)/1_synth.v flow/rdu_top_eco/read_patch.json \
		--write-verilog $(TOP_ECO)/6_patch.v --work-dir $(TOP_ECO)/patch_work $@ 2>&1 | tee $(TOP_ECO)/logs/netlist_patch.log
	@# the routed netlist with the patch equals the patched synthesis, register by
	@# register, but for the top's own scan outputs, which synthesis ties low
	$(PYTHON) flow/rdu_top_eco/netlist_patch.py compare $(TOP_ECO)/1_synth.v $(TOP_ECO)/6_patch.v --ignore 'o:scan_out*' \
		--work-dir $(TOP_ECO)/compare_work 2>&1 | tee $(TOP_ECO)/logs/netlist_compare.log

# the patch placed, clocked, stitched and routed on release 1.0's final top
$(TOP_ECO)/route.stamp: $(TOP)/6_final.odb $(TOP_ECO)/6_patch.json flow/rdu_top_eco/patch.tcl flow/common/eco_reroute.tcl \
		flow/common/eco_route.tcl $(COMMON) $(TOP_SETUP) $(TOP_SDC_ALL)
	$(stamp)

$(TOP_ECO)/6_route.odb: $(TOP_ECO)/route.stamp
	@mkdir -p $(TOP_ECO)/logs
	ECO_ROUTE_PASSES=8 ECO_ROUTE_ATTEMPTS=8 FLOW_BLOCK=rdu_top FLOW_BUILD=$(TOP_ECO) FLOW_START=$(TOP)/6_final.odb FLOW_PATCH=$(TOP_ECO)/6_patch.json \
		FLOW_SDC=$(FLOW_SDC) $(OPENROAD) flow/rdu_top_eco/patch.tcl 2>&1 | tee $(TOP_ECO)/logs/patch.log

# parasitics of the patched top, then the repair of release 1.0's ECO stage
# with the parasitics read first and the setup margin of the specification
$(TOP_ECO)/extract.stamp: $(TOP_ECO)/6_route.odb $(COMMON) flow/common/extract.tcl $(TOP_SETUP)
	$(stamp)

$(TOP_ECO)/6_route.spef: $(TOP_ECO)/extract.stamp
	$(call run_stage,rdu_top,$(TOP_ECO),extract)

$(TOP_ECO)/eco.stamp: $(TOP_ECO)/6_route.odb $(TOP_ECO)/6_route.spef $(COMMON) flow/common/eco.tcl flow/common/eco_reroute.tcl \
		flow/common/eco_route.tcl $(TOP_SETUP) $(TOP_SDC_ALL) $(foreach corner,SS FF,$(ABSTRACT)/rdu_slice_$(corner).lib)
	$(stamp)

$(TOP_ECO)/6_eco.odb: $(TOP_ECO)/eco.stamp
	@mkdir -p $(TOP_ECO)/logs
	ECO_PARASITICS_FIRST=1 ECO_SETUP_MARGIN=7.0 FLOW_BLOCK=rdu_top FLOW_BUILD=$(TOP_ECO) FLOW_SDC=$(FLOW_SDC) \
		$(OPENROAD) flow/common/eco.tcl 2>&1 | tee $(TOP_ECO)/logs/eco.log

# every net that neither the patch nor the repair touched keeps its routed
# paths, and every start cell its place, against release 1.0 before fill
.PHONY: eco-untouched
eco-untouched: $(TOP_ECO)/6_eco.odb
	CHECK_DB=$(TOP)/6_eco.odb CHECK_DEF=$(TOP_ECO)/release_eco.def $(OPENROAD) scripts/write_def.tcl > $(TOP_ECO)/logs/def.log 2>&1
	CHECK_DB=$(TOP_ECO)/6_eco.odb CHECK_DEF=$(TOP_ECO)/6_eco.def $(OPENROAD) scripts/write_def.tcl >> $(TOP_ECO)/logs/def.log 2>&1
	cat $(TOP_ECO)/6_patch_nets.txt $(TOP_ECO)/6_eco_nets.txt > $(TOP_ECO)/touched_nets.txt
	$(PYTHON) scripts/untouched_wires.py $(TOP_ECO)/release_eco.def $(TOP_ECO)/6_eco.def \
		--touched $(TOP_ECO)/touched_nets.txt 2>&1 | tee $(TOP_ECO)/logs/untouched_wires.log

# fill, final database, DEF, netlist and parasitics by the top's final stage,
# then the GDS with the slices' layout, as for release 1.0
$(TOP_ECO)/final.stamp: $(TOP_ECO)/6_eco.odb $(TOP_ECO)/6_route.spef $(COMMON) $(TOP_SETUP) flow/rdu_top/final.tcl \
		flow/rdu_top/clock_leaves.tcl $(TOP_SDC_ALL) $(foreach corner,SS FF,$(ABSTRACT)/rdu_slice_$(corner).lib)
	$(stamp)

$(TOP_ECO)/6_final.odb: $(TOP_ECO)/final.stamp
	@mkdir -p $(TOP_ECO)/logs
	FLOW_BLOCK=rdu_top FLOW_BUILD=$(TOP_ECO) FLOW_SDC=$(FLOW_SDC) $(OPENROAD) flow/rdu_top/final.tcl 2>&1 | tee $(TOP_ECO)/logs/final.log

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.odb flow/common/stream_gds.py $(SLICE_GDS)
	$(PYTHON) flow/common/stream_gds.py --def $(TOP_ECO)/6_final.def --out $@ --top rdu_top \
		--tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(TOP_GDS_FILES) --blocks $(SLICE_GDS) \
		--allow-empty '$(TOP_EMPTY_CELLS)' 2>&1 | tee $(TOP_ECO)/logs/stream.log

# lock, design description and the bench on the patched sources
function-eco: src-eco
	signoff run signoff/rdu_top_eco.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_eco_function

# the whole sign-off of release 1.1; the verdict is kept in its report
signoff-eco-verdict: src-eco
	-signoff run signoff/rdu_top_eco.toml -j $(THREADS) --out $(ECO_SIGNOFF) $(SIGNOFF_FLAGS)

# the own checks of the top on the ECO's databases, beside the four slices of
# release 1.0; flat timing reads the parasitics of the ECO's sign-off
ECO_CHECK_VARIABLES := CHECKS=$(BUILD)/checks_eco CHECK_DESIGN=$(ECO_DESIGN) \
	CHECK_TOP_DB=$(TOP_ECO)/6_final.odb CHECK_TOP_NETLIST=$(TOP_ECO)/6_final.v \
	FLAT_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v FLAT_TOP_SPEF=$(ECO_SIGNOFF)/parasitics/%CORNER%.spef

own-checks-eco:
	$(MAKE) -k $(ECO_CHECK_VARIABLES) fourstate scan-shift-top flat-timing hold-buffers-top slvt-share-top \
		clock-slew-top top-floorplan

own-checks-eco-signed: signoff-eco-verdict
	$(MAKE) own-checks-eco

clean-eco:
	rm -rf $(TOP_ECO)

# release 1.1: the top's views from the ECO's final database, and the slice's
# views of release 1.0, which the ECO leaves as they are. The top's LEF is
# built again and compared with release 1.0's by the ECO's sign-off
HANDOFF_1_1 := $(BUILD)/handoff_1_1
HANDOFF_ECO_TOP := $(HANDOFF_1_1)/rdu_top
HANDOFF_ECO_DB ?= $(TOP_ECO)/6_final.odb
HANDOFF_ECO_SPEF ?= $(TOP_ECO)/6_final.spef
HANDOFF_ECO_FILES := $(patsubst $(HANDOFF_TOP)/%,$(HANDOFF_ECO_TOP)/%,$(HANDOFF_TOP_FILES))

.PHONY: handoff-eco handoff-eco-check

handoff-eco:
	@test -f $(HANDOFF_SLICE)/rdu_slice.gds || { echo "handoff-eco: no slice views in $(HANDOFF_SLICE), run make handoff-slice"; exit 1; }
	rm -rf $(HANDOFF_1_1)
	mkdir -p $(HANDOFF_1_1)
	cp -a $(HANDOFF_SLICE) $(HANDOFF_1_1)/rdu_slice
	$(MAKE) -j$(HANDOFF_JOBS) $(HANDOFF_ECO_FILES)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_1_1) --references $(HANDOFF_REFERENCES) --patches $(ECO_PATCHES)

$(HANDOFF_ECO_TOP)/%: HANDOFF_LOGS = $(HANDOFF_1_1)/work/logs

$(HANDOFF_ECO_TOP)/rdu_top.gds:
	@mkdir -p $(@D)
	cp $(TOP_ECO)/6_final.gds $@

$(HANDOFF_ECO_TOP)/rdu_top.v:
	@mkdir -p $(@D)
	cat $(SLICE)/6_final.v $(TOP_ECO)/6_final.v > $@

$(HANDOFF_ECO_TOP)/rdu_top.spef:
	@mkdir -p $(@D)
	cp $(HANDOFF_ECO_SPEF) $@

$(HANDOFF_ECO_TOP)/rdu_top.lef:
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	FLOW_BUILD=$(TOP_ECO) FLOW_SOURCE=$(HANDOFF_ECO_DB) FLOW_VIEW=lef FLOW_OUT=$(@D) FLOW_THREADS=1 \
		$(HANDOFF_OPENROAD) flow/rdu_top/abstract.tcl > $(HANDOFF_LOGS)/$(notdir $@).log 2>&1 \
		|| { tail -5 $(HANDOFF_LOGS)/$(notdir $@).log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/$(notdir $@).log

$(HANDOFF_ECO_TOP)/rdu_top_%.lib:
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	FLOW_BUILD=$(TOP_ECO) FLOW_SOURCE=$(HANDOFF_ECO_DB) FLOW_SPEF=$(HANDOFF_ECO_SPEF) FLOW_VIEW=$* FLOW_OUT=$(@D) FLOW_THREADS=1 \
		$(HANDOFF_OPENROAD) flow/rdu_top/abstract.tcl > $(HANDOFF_LOGS)/$(notdir $@).log 2>&1 \
		|| { tail -5 $(HANDOFF_LOGS)/$(notdir $@).log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/$(notdir $@).log

$(HANDOFF_ECO_TOP)/rdu_top_%.sdc: $(HANDOFF_SEQ_LIBS)
	$(call handoff_sdc,rdu_top,$(TOP_ECO),$(HANDOFF_ECO_DB),$(HANDOFF_ECO_SPEF))

handoff-eco-check:
	$(call own_check,handoff_1_1,$(PYTHON) scripts/handoff_check.py $(HANDOFF_1_1) --seq $(HANDOFF_SEQ) --jobs $(HANDOFF_JOBS))
