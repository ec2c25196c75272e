# Maryport-BXA build

include tools/tools.mk
include tests/tests.mk
include flow/targets/targets.mk
.DEFAULT_GOAL := all

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all ci FORCE bxa_lane early early-bxa_lane early-bxa_top check-floorplan

B := build
LEVELS := bxa_lane bxa_top

# Sources of each level, from its design file
bxa_lane_RTL := $(shell tclsh flow/common/design_files.tcl designs/bxa_lane.json)
bxa_top_RTL := $(shell tclsh flow/common/design_files.tcl design.json)

# Stages in order
PNR_STAGES := floorplan scan_swap global_place scan_stitch detail_place place_timing cts global_route \
  detail_route eco final

input_floorplan := synth/netlist.v
input_scan_swap := floorplan/floorplan.def
input_global_place := scan_swap/scan_swap.def
input_scan_stitch := global_place/global_place.def
input_detail_place := scan_stitch/scan_stitch.def
input_place_timing := detail_place/detail_place.def
input_cts := detail_place/detail_place.def
input_global_route := cts/cts.def
input_detail_route := global_route/global_route.def
input_eco := detail_route/detail_route.def
input_final := eco/eco.def

output_place_timing := timing.rpt

# A level's own script for a stage comes before the shared one
script = $(firstword $(wildcard flow/$(1)/$(2).tcl flow/common/$(2).tcl))
extra_floorplan = flow/$(1)/pdn.tcl
extra_cts = $(wildcard flow/$(1)/cts_post.tcl tools/hooks/cts.tcl)
extra_global_route = $(wildcard flow/$(1)/global_route_post.tcl)
extra_eco = $(wildcard flow/$(1)/eco_balance.tcl)
extra_detail_route = $(B)/$(1)/global_route/global_route.guide
extra_final = $(wildcard flow/$(1)/final_pre.tcl)
stage_output = $(B)/$(1)/$(2)/$(or $(output_$(2)),$(2).def)

all: bxa_lane bxa_top

bxa_lane: $(call stage_output,bxa_lane,place_timing) $(B)/bxa_lane/final/final.gds

# Synthesis
define synth_rules
$(B)/$(1)/synth.sum: FORCE
	@tclsh flow/common/stamp.tcl $$@ $$($(1)_RTL) constraints/$(1).func.sdc tools/synth.tcl \
	  tools/tools.mk flow/common/cells.tcl

$(B)/$(1)/synth/netlist.v: $(B)/$(1)/synth.sum
	@mkdir -p $$(@D)
	$$(SYNTH) $(1) $$(@D) $$(THREADS) $$($(1)_RTL) 2>&1 | tee $$(@D)/synth.log

synth-$(1): $(B)/$(1)/synth/netlist.v
.PHONY: synth-$(1)
endef

# Layout stages, each from the one before
define pnr_rules
$(B)/$(1)/$(2).sum: $(B)/$(1)/$(input_$(2)) FORCE
	@tclsh flow/common/stamp.tcl $$@ $(B)/$(1)/$(input_$(2)) $(call script,$(1),$(2)) \
	  $(call extra_$(2),$(1)) flow/$(1)/setup.tcl flow/common/open.tcl flow/common/cells.tcl \
	  $(wildcard constraints/$(1).*.sdc) tools/tools.mk

$(call stage_output,$(1),$(2)): $(B)/$(1)/$(2).sum
	@mkdir -p $$(@D)
	LEVEL=$(1) STAGE=$(2) STAGE_INPUT=$(B)/$(1)/$(input_$(2)) STAGE_DIR=$$(@D) \
	  $$(PNR) $(call script,$(1),$(2)) 2>&1 | tee $$(@D)/$(2).log

$(2)-$(1): $(call stage_output,$(1),$(2))
.PHONY: $(2)-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_rules,$(level),$(stage)))))

# GDS of each level, from its final DEF and the drawn cells, SRAMs and partitions
$(B)/%/final/final.gds: $(B)/%/final/final.def flow/common/gds.py
	GDS_DEF=$< GDS_OUT=$@ GDS_DESIGN=$* GDS_LEF="$(gds_lef_$*)" GDS_IN="$(gds_in_$*)" \
	  klayout -zz -r flow/common/gds.py 2>&1 | tee $(@D)/gds.log

# The final stage writes each level's netlist beside its DEF
$(B)/bxa_lane/final/final.v $(B)/bxa_top/final/final.v: $(B)/%/final/final.v: $(B)/%/final/final.def
	@test -f $@

# Floorplan and scan targets of each placed level
check-floorplan: check-floorplan-bxa_lane check-floorplan-bxa_top

check-floorplan-%: $(B)/%/detail_place/detail_place.def
	LEVEL=$* STAGE_INPUT=$< $(PNR) flow/check_floorplan.tcl

# Constraints and taps of each level, on its placed DEF
early: early-bxa_lane early-bxa_top

early-bxa_lane: $(B)/bxa_lane/detail_place/detail_place.def
	signoff run signoff/bxa_lane.toml --early $< --out $(B)/signoff/bxa_lane.early

early-bxa_top: $(B)/bxa_top/detail_place/detail_place.def
	signoff run signoff/bxa_top.toml --early $< --out $(B)/signoff/bxa_top.early

# Layout checks of the sign-off command on each routed level: legal macros, connected supplies,
# routes without opens, shorts or router faults, constraints that match and cover, and slack.
# A failure that signoff/pending lists leaves the verdict open, which passes here.
layout-check-%: $(B)/%/final/final.gds
	signoff run signoff/$*.toml --only macros,grid,routing,sdc,constrained,slack -j 2 --out $(B)/signoff/$*.layout

# Continuous integration of the current release, release 1.4: lock, design, bench, mutants and
# coverage with the reference model's own cases, beside both levels through routing with their
# early sign-off, floorplan, equivalence and layout checks. Run it with make -j 8: the levels'
# stages run in order, the checks beside them.
ci: ci-eco3
	@echo "ci: every check passed"

# The same checks of release 1.1, outside CI
ci-release-1.1: ci-function ci-bxa_lane ci-bxa_top

# Each configuration with a bench list of its own gets its function run. They go beside the
# layouts, which are the longest jobs, so each takes three bench jobs.
CI_JOBS ?= 3

ci-function: ci-function-bxa_lane ci-function-bxa_top
	python3 model/bxa_model.py --self-test

ci-function-bxa_lane ci-function-bxa_top: ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(B)/signoff/ci_function_$*

ci-bxa_lane ci-bxa_top: ci-%: % early-% check-floorplan-% equiv-% layout-check-%

# Sign-off of the current release, release 1.4, from a clean checkout
signoff: signoff-eco3

# Release 1.1's levels from a clean checkout to GDS, the full sign-off run of each, and the
# project's own scripts. The partition's run goes beside the top's flow, and the top's run
# follows it, since the top's verdict reads the partition's.
signoff-release-1.1:
	$(MAKE) -j 2 signoff-bxa_lane signoff-bxa_top
	$(MAKE) own-checks
	$(MAKE) own-negative

signoff-bxa_lane: bxa_lane
	signoff run signoff/bxa_lane.toml -j 4 --out $(B)/signoff/bxa_lane

signoff-bxa_top: bxa_top signoff-bxa_lane
	signoff run signoff/bxa_top.toml -j 4 --out $(B)/signoff/bxa_top

own-checks: scan-shift-bxa_lane scan-shift-bxa_top xcheck-bxa_lane xcheck-bxa_top latency \
  targets-bxa_lane targets-bxa_top flat-timing gray-table handoff-compare

# Each own script, seen to fail on a damaged input
own-negative: scan-shift-negative xcheck-negative latency-negative targets-negative \
  gray-table-negative handoff-compare-negative

.PHONY: ci ci-release-1.1 ci-function ci-function-bxa_lane ci-function-bxa_top ci-bxa_lane ci-bxa_top
.PHONY: signoff signoff-release-1.1 signoff-bxa_lane signoff-bxa_top own-checks own-negative

# Every testbench run in the four-state simulator, outside CI
sim-bench:
	$(SIM_BENCH)

# Bounded proofs of the elastic buffer's crossings, outside CI
formal:
	bash tests/formal/run.sh

.PHONY: ci formal sim-bench

# Layout pictures of each routed level, from its GDS, committed under runs/pictures
pictures: runs/pictures/bxa_lane.png runs/pictures/bxa_top.png

runs/pictures/bxa_lane.png: PICTURE_WIDTH := 500
runs/pictures/%.png: $(B)/%/final/final.gds flow/common/layout_picture.py
	@mkdir -p $(@D)
	PICTURE_GDS=$< PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(or $(PICTURE_WIDTH),1200) \
	  klayout -zz -r flow/common/layout_picture.py

.PHONY: pictures

# Remove a level's stage outputs and stamps
clean-%:
	rm -rf $(B)/$*/synth $(B)/$*/*.sum $(addprefix $(B)/$*/,$(PNR_STAGES))

# Top-level rules: the lane's views for the top
-include flow/bxa_top/top.mk
include tools/equiv.mk

# Hand-off views and their comparison with the layouts
include flow/handoff/handoff.mk
include eco/eco1.mk
include eco/eco1_signoff.mk
include eco/eco2.mk
include eco/eco2_signoff.mk
include eco/eco3.mk
include eco/eco3_signoff.mk
