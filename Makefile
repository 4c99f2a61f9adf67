SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
BUILD ?= build
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS ?= yosys
PYTHON ?= $(or $(PYTHON_EXE),python3)

export TMPDIR := /tmp
export FLOW_THREADS := $(THREADS)

# RTL of each level as its design description lists it
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
SLICE_RTL := $(call design_files,designs/rdu_slice.json)
TOP_RTL := $(call design_files,design.json)
COMMON := flow/common/platform.tcl flow/common/load.tcl

# a stage reruns when the content of its inputs changes: it depends on a stamp
# that holds the hash of its inputs, and the stamp is rewritten only when that
# hash differs, so a touched but unchanged file triggers nothing. Paths in the
# build folder are hashed as if it were build/, so that a copy of a build
# under another BUILD keeps its stamps
define stamp
@mkdir -p $(@D)
@sha256sum $^ | sed 's|  $(BUILD)/|  build/|' | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis reads only the part of a block's setup above its constraints
define stamp_synth
@mkdir -p $(@D)
@{ sha256sum $(filter-out %/setup.tcl,$^) | sed 's|  $(BUILD)/|  build/|'; sed '/^# constraints/,$$d' $(filter %/setup.tcl,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
@mkdir -p $(2)/logs
FLOW_BLOCK=$(1) FLOW_BUILD=$(2) FLOW_SDC=$(FLOW_SDC) $(OPENROAD) flow/common/$(3).tcl 2>&1 | tee $(2)/logs/$(3).log
endef

SLICE := $(BUILD)/rdu_slice
SLICE_SDC := $(or $(FLOW_SDC),$(shell sed -n 's/^set sdc_file //p' flow/rdu_slice/setup.tcl))
SLICE_SDC_ALL := $(SLICE_SDC) $(wildcard $(dir $(SLICE_SDC))rdu_slice_common.sdc)
SLICE_SETUP := flow/rdu_slice/setup.tcl

TOP := $(BUILD)/rdu_top
TOP_SETUP := flow/rdu_top/setup.tcl

LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

.PHONY: synth-slice floorplan-slice pdn-slice place-slice groute-slice check-floorplan \
	synth-top early-slice early-top ci-flow ci clean-slice clean-top \
	function-slice function-top coverage-slice coverage-top mutants-slice mutants-top model-check signoff

synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
pdn-slice: $(SLICE)/3_pdn.odb
place-slice: $(SLICE)/4_place.odb $(SLICE)/reports/place.png
groute-slice: $(SLICE)/reports/global_route.txt
synth-top: $(TOP)/1_synth.v

# synthesis
$(SLICE)/synth.stamp: designs/rdu_slice.json $(SLICE_RTL) flow/common/synth.tcl flow/common/platform.tcl $(SLICE_SETUP)
	$(stamp_synth)

$(SLICE)/1_synth.v: $(SLICE)/synth.stamp
	@mkdir -p $(@D)/logs
	@echo "yosys: rdu_slice, log in $(@D)/logs/synth.log"
	@FLOW_BLOCK=rdu_slice FLOW_BUILD=$(@D) FLOW_RTL="$(SLICE_RTL)" $(YOSYS) -c flow/common/synth.tcl > $(@D)/logs/synth.log 2>&1
	@cat $(@D)/synth_counts.txt

$(TOP)/synth.stamp: design.json $(TOP_RTL) flow/common/synth.tcl flow/common/platform.tcl $(TOP_SETUP)
	$(stamp_synth)

$(TOP)/1_synth.v: $(TOP)/synth.stamp
	@mkdir -p $(@D)/logs
	@echo "yosys: rdu_top, log in $(@D)/logs/synth.log"
	@FLOW_BLOCK=rdu_top FLOW_BUILD=$(@D) FLOW_RTL="$(TOP_RTL)" $(YOSYS) -c flow/common/synth.tcl > $(@D)/logs/synth.log 2>&1
	@cat $(@D)/synth_counts.txt

# slice floorplan, power grid and placement
$(SLICE)/floorplan.stamp: $(SLICE)/1_synth.v $(COMMON) flow/common/floorplan.tcl flow/common/scan.tcl \
		$(SLICE_SETUP) flow/rdu_slice/floorplan.tcl $(SLICE_SDC_ALL)
	$(stamp)

$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.stamp
	$(call run_stage,rdu_slice,$(SLICE),floorplan)

$(SLICE)/pdn.stamp: $(SLICE)/2_floorplan.odb $(COMMON) flow/common/pdn.tcl $(SLICE_SETUP) flow/rdu_slice/pdn.tcl
	$(stamp)

$(SLICE)/3_pdn.odb: $(SLICE)/pdn.stamp
	$(call run_stage,rdu_slice,$(SLICE),pdn)

$(SLICE)/place.stamp: $(SLICE)/3_pdn.odb $(COMMON) flow/common/place.tcl flow/common/scan.tcl \
		$(SLICE_SETUP) $(SLICE_SDC_ALL)
	$(stamp)

$(SLICE)/4_place.odb: $(SLICE)/place.stamp
	$(call run_stage,rdu_slice,$(SLICE),place)

$(SLICE)/reports/place.png: $(SLICE)/4_place.odb flow/common/picture.py
	$(PYTHON) flow/common/picture.py $(SLICE)/4_place.def $@ $(LEFS)

$(SLICE)/groute.stamp: $(SLICE)/4_place.odb $(COMMON) flow/common/groute.tcl $(SLICE_SETUP)
	$(stamp)

$(SLICE)/reports/global_route.txt: $(SLICE)/groute.stamp
	$(call run_stage,rdu_slice,$(SLICE),groute)

# floorplan and scan targets of the placed slice
check-floorplan: $(SLICE)/4_place.odb
	FLOW_BLOCK=rdu_slice FLOW_BUILD=$(SLICE) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE)/logs/check_floorplan.log

# constraints and taps of each level before routing
early-slice: $(SLICE)/4_place.odb $(SLICE)/fakeregfile_128x64_no_power.lib
	signoff run signoff/rdu_slice.toml --early $(SLICE)/4_place.odb -j $(THREADS) --out $(BUILD)/signoff/ci_slice_early

early-top: $(TOP)/1_synth.v
	signoff run signoff/rdu_top.toml --early $(TOP)/1_synth.v -j $(THREADS) --out $(BUILD)/signoff/ci_top_early

# the lean path that every landing runs: the slice through placement and its floorplan check
ci-flow: place-slice check-floorplan

# function checks of both levels: lock, design description and the bench, then mutants
function-slice:
	signoff run signoff/rdu_slice.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_slice_function

function-top:
	signoff run signoff/rdu_top.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_top_function

mutants-slice:
	signoff run signoff/rdu_slice.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/ci_slice_mutants

mutants-top:
	signoff run signoff/rdu_top.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/ci_top_mutants

# line and branch coverage of the bench, since the RTL freeze
coverage-slice:
	signoff run signoff/rdu_slice.toml --only coverage -j $(THREADS) --out $(BUILD)/signoff/ci_slice_coverage

coverage-top:
	signoff run signoff/rdu_top.toml --only coverage -j $(THREADS) --out $(BUILD)/signoff/ci_top_coverage

# model, generated cases and the adder's own vectors
model-check:
	python3 model/check_model.py
	python3 model/make_cases.py --check
	$(MAKE) -C tests/adder check-vectors run

ci: ci-flow early-slice early-top

# the test command: what CI runs, each step a make of its own so that a failing
# step does not stop the rest
TEST_STEPS := model-check function-slice function-top coverage-slice coverage-top mutants-slice mutants-top \
	ci-flow early-slice early-top
.PHONY: test
test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "=== make $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS); then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "=== make $$step failed"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean-slice:
	rm -rf $(SLICE)

clean-top:
	rm -rf $(TOP)

include flow/rdu_top/rules.mk
include flow/rdu_slice/rules.mk
include scripts/rules.mk
include flow/handoff.mk

# the whole build, from a clean checkout to GDS at both levels, then sign-off
# and the project's own checks; each level's verdict is kept in its report.
# The top's flow reads the slice's SS and FF views only, and sign-off the TT
# view too, so all three are built: the first run from a clean checkout
# stopped every check of the top's sign-off for want of the TT view.
# Two phases, each one make with parallel jobs so that the stamps are checked
# by one process: the slice's sign-off (SIGNOFF_JOBS jobs) runs beside the
# top's flow (THREADS threads); then the top's sign-off runs beside the own
# checks, flat timing after it, since flat timing reads its parasitics. The own
# checks run on past a failing one (-k), and a failing one fails make; a
# sign-off verdict other than pass is kept in its report and fails nothing here.
# The slice is finished by a make of its own first: the top's rules name the
# slice's outputs by what exists when make starts (the views' source, the
# slice's GDS in the top's stream), and in a clean checkout nothing does: in
# one make the views came from the slice's tree (the run at 52beb3f, stopped),
# and the top's GDS left the slices empty (make_signoff_7cb6e77).
# Each level's hand-off views are built before its sign-off, which compares
# the committed ones in views/ with them
SIGNOFF_JOBS ?= 4
.PHONY: signoff signoff-slice-verdict signoff-top-verdict levels-built flat-timing-signed

signoff:
	$(MAKE) final-slice
	$(MAKE) abstract-slice
	$(MAKE) handoff-slice
	$(MAKE) -j2 signoff-slice-verdict levels-built
	$(MAKE) handoff-top handoff-manifest
	$(MAKE) -k -j4 flat-timing-signed scan-shift-top own-checks-slice fourstate \
		hold-buffers-top slvt-share-top clock-slew-top top-floorplan handoff-check

levels-built: final-slice abstract-slice final-top

signoff-slice-verdict: $(SLICE)/6_final.gds $(SLICE_SRAM_LIB)
	-signoff run signoff/rdu_slice.toml --out $(SLICE_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-verdict:
	-signoff run signoff/rdu_top.toml -j $(THREADS) --out $(BUILD)/signoff/rdu_top $(SIGNOFF_FLAGS)

# the release: the whole build with both sign-offs under the release bars,
# where nothing may be open, and the hand-off views with their check; here a
# verdict other than pass fails make
.PHONY: release
release:
	$(MAKE) -k signoff SIGNOFF_FLAGS=--release
	@for level in rdu_slice rdu_top; do \
	  verdict=$$($(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); print(r["verdict"], "release" if r["release"] else "")' \
	    $(BUILD)/signoff/$$level/report.json) || exit 1; \
	  echo "release: $$level $$verdict"; \
	  [ "$$verdict" = "PASS release" ] || exit 1; \
	done

flat-timing-signed: signoff-top-verdict
	$(MAKE) flat-timing
