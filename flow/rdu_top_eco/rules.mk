# release 1.1: the functional ECO of the routed top of release 1.0
TOP_ECO := $(BUILD)/rdu_top_eco
ECO_SRC := $(TOP_ECO)/src
ECO_DESIGN := designs/rdu_top_eco.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(shell find rtl tb eco -type f 2> /dev/null))
ECO_FLOW := $(sort $(wildcard flow/rdu_top_eco/*))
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

# the ECO stage on release 1.0's routed top. It must leave 6_eco.odb and the
# parasitics extracted from it as 6_route.spef, which the final stage reads
$(TOP_ECO)/eco.stamp: $(TOP)/6_final.odb $(TOP_ECO)/1_synth.v $(ECO_FLOW) flow/rdu_top_eco/eco.tcl flow/common/eco_reroute.tcl flow/common/eco_route.tcl \
		$(COMMON) $(TOP_SETUP) $(TOP_SDC_ALL) $(foreach corner,SS FF,$(ABSTRACT)/rdu_slice_$(corner).lib)
	$(stamp)

$(TOP_ECO)/6_eco.odb: $(TOP_ECO)/eco.stamp
	@mkdir -p $(TOP_ECO)/logs
	FLOW_BLOCK=rdu_top FLOW_BUILD=$(TOP_ECO) FLOW_START=$(TOP)/6_final.odb FLOW_SYNTH=$(TOP_ECO)/1_synth.v FLOW_SDC=$(FLOW_SDC) \
		$(OPENROAD) flow/rdu_top_eco/eco.tcl 2>&1 | tee $(TOP_ECO)/logs/eco.log
	@test -f $(TOP_ECO)/6_route.spef || { echo "eco-function: no 6_route.spef in $(TOP_ECO)"; exit 1; }

$(TOP_ECO)/6_route.spef: $(TOP_ECO)/6_eco.odb
	@test -f $@ || { echo "eco-function: $@ was not written"; exit 1; }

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
