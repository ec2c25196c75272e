# ECO 3: sign-off and the project's own scripts on the ECO 3 layouts

ECO3_LEVELS := bxa_lane_eco3 bxa_top_eco3
ECO3_OUT := $(B)/eco3

# The own scripts read the ECO 3 netlists, the sign-off runs' layouts and parasitics, the
# patched RTL and the ECO 3 partition's views
eco3_own_vars = TESTS_OUT=$(ECO3_OUT)/tests TARGETS_DIR=$(ECO3_OUT)/targets \
  bxa_lane_NETLIST=$(B)/bxa_lane_eco3/final/final.v bxa_top_NETLIST=$(B)/bxa_top_eco3/final/final.v \
  LATENCY_BENCH=$(ECO3_SRC)/tb/bench.f \
  TARGETS_DEF_bxa_lane=$(SIGNOFF_DIR)/bxa_lane_eco3/layout/final.def \
  TARGETS_SPEF_bxa_lane=$(SIGNOFF_DIR)/bxa_lane_eco3/parasitics/slow_1p08V_125C.spef \
  TARGETS_DEF_bxa_top=$(SIGNOFF_DIR)/bxa_top_eco3/layout/final.def \
  TARGETS_SPEF_bxa_top=$(SIGNOFF_DIR)/bxa_top_eco3/parasitics/slow_1p08V_125C.spef \
  FLAT_TOP_NETLIST=$(SIGNOFF_DIR)/bxa_top_eco3/layout/final.v \
  FLAT_LANE_NETLIST=$(SIGNOFF_DIR)/bxa_lane_eco3/layout/final.v \
  $(foreach corner,slow fast,FLAT_TOP_SPEF_$(corner)=$(SIGNOFF_DIR)/bxa_top_eco3/parasitics/$(spef_corner_$(corner)).spef \
    FLAT_LANE_SPEF_$(corner)=$(SIGNOFF_DIR)/bxa_lane_eco3/parasitics/$(spef_corner_$(corner)).spef) \
  GRAY_TABLE=runs/gray_buses_eco3.rst \
  HANDOFF_DIR=$(ECO3_OUT)/handoff HANDOFF_LANE_VIEWS=$(B)/bxa_lane_eco3/abstract \
  TARGETS_PARTITION_VIEWS=$(B)/bxa_lane_eco3/abstract \
  $(foreach level,bxa_lane bxa_top,HANDOFF_GDS_$(level)=$(B)/$(level)_eco3/final/final.gds \
    HANDOFF_DEF_$(level)=$(SIGNOFF_DIR)/$(level)_eco3/layout/final.def \
    HANDOFF_NETLIST_$(level)=$(SIGNOFF_DIR)/$(level)_eco3/layout/final.v \
    HANDOFF_PARASITICS_$(level)=$(SIGNOFF_DIR)/$(level)_eco3/parasitics)

own-checks-eco3: eco3-src
	$(MAKE) own-checks $(eco3_own_vars)

own-negative-eco3: eco3-src
	$(MAKE) own-negative $(eco3_own_vars)

# Sign-off runs of the ECO 3 configurations. The top's runs read the partition's verdict in
# build/signoff/bxa_lane_eco3, so they follow the partition's and do not name it as a
# prerequisite. The jobs of each run are pinned, so that a run repeats.
SIGNOFF_JOBS ?= 12

# A plain run with SIGNOFF_RECORD=--record writes its figures to runs/signoff.csv, which the
# release runs compare with once the rows are committed
SIGNOFF_RECORD ?=

signoff-bxa_lane_eco3: eco3-bxa_lane
	signoff run signoff/bxa_lane_eco3.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/bxa_lane_eco3

signoff-bxa_top_eco3: eco3-bxa_top
	signoff run signoff/bxa_top_eco3.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/bxa_top_eco3

# Release runs write where the plain runs do, since the top's run and the own scripts read
# the partition's and the top's run from there
release-bxa_lane_eco3: eco3-bxa_lane
	signoff run signoff/bxa_lane_eco3.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/bxa_lane_eco3

release-bxa_top_eco3: eco3-bxa_top
	signoff run signoff/bxa_top_eco3.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/bxa_top_eco3

# Release 1.4 from a clean checkout: release 1.1's partition, ECO 1, ECO 2 and ECO 3 at both
# levels, the release run of each level, then the own scripts and their negative cases on the
# ECO 3 layouts. The stricter antenna deck goes beside the top's run.
signoff-eco3:
	$(MAKE) -j 2 eco3-bxa_lane eco3-bxa_top
	$(MAKE) release-bxa_lane_eco3
	$(MAKE) -j 3 release-bxa_top_eco3 antenna-strict-eco3 antenna-strict-negative-eco3
	$(MAKE) own-checks-eco3
	$(MAKE) own-negative-eco3

# The kit's antenna deck, made stricter, on the top's GDS, which holds the partitions' too.
# Its negative case is the top's GDS before the routed repair placed its antenna diodes.
antenna-strict-eco3: eco3-bxa_top
	bash flow/targets/antenna_strict.sh $(B)/bxa_top_eco3/final/final.gds bxa_top $(ECO3_OUT)/antenna clean

$(ECO3_OUT)/antenna_negative/unrepaired.gds: $(B)/bxa_top_eco2/detail_route/detail_route.def \
  flow/common/gds.py $(B)/bxa_lane_eco3/final/final.gds $(eco3_lane_views)/bxa_lane.lef
	@mkdir -p $(@D)
	GDS_DEF=$< GDS_OUT=$@ GDS_DESIGN=bxa_top GDS_LEF="$(eco3_lane_views)/bxa_lane.lef" \
	  GDS_IN="$(B)/bxa_lane_eco3/final/final.gds" klayout -zz -r flow/common/gds.py 2>&1 | tee $(@D)/gds.log

antenna-strict-negative-eco3: $(ECO3_OUT)/antenna_negative/unrepaired.gds
	bash flow/targets/antenna_strict.sh $< bxa_top $(ECO3_OUT)/antenna_negative violations

.PHONY: own-checks-eco3 own-negative-eco3 signoff-bxa_lane_eco3 signoff-bxa_top_eco3
.PHONY: antenna-strict-eco3 antenna-strict-negative-eco3
.PHONY: release-bxa_lane_eco3 release-bxa_top_eco3 signoff-eco3

# Continuous integration of ECO 3, the current release: function checks of both levels on the
# patched copy, and the partition's new layout and the top's repaired layout through routing with
# equivalence, the layout checks and early sign-off, and the top's floorplan check. The top's
# early run and floorplan check read ECO 2's placement, which ECO 3 keeps.
ci-eco3: ci-eco3-function ci-eco3-bxa_lane ci-eco3-bxa_top

ci-eco3-function: ci-eco3-function-bxa_lane ci-eco3-function-bxa_top
	python3 $(ECO3_SRC)/model/bxa_model.py --self-test

ci-eco3-function-bxa_lane ci-eco3-function-bxa_top: ci-eco3-function-%: eco3-src
	signoff run signoff/$*_eco3.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	  --out $(SIGNOFF_DIR)/ci_eco3_function_$*

ci-eco3-bxa_lane: eco3-bxa_lane equiv-bxa_lane_eco3 layout-check-eco3-bxa_lane early-bxa_lane_eco3
ci-eco3-bxa_top: eco3-bxa_top equiv-bxa_top_eco3 layout-check-eco3-bxa_top early-bxa_top_eco2 \
  check-floorplan-bxa_top_eco2

layout-check-eco3-bxa_lane: eco3-bxa_lane
	signoff run signoff/bxa_lane_eco3.toml --only macros,grid,routing,sdc,constrained,slack,frozen -j 2 \
	  --out $(SIGNOFF_DIR)/bxa_lane_eco3.layout

layout-check-eco3-bxa_top: eco3-bxa_top
	signoff run signoff/bxa_top_eco3.toml --only macros,grid,routing,sdc,constrained,slack -j 2 \
	  --out $(SIGNOFF_DIR)/bxa_top_eco3.layout

early-bxa_lane_eco3: $(B)/bxa_lane_eco3/detail_place/detail_place.def
	signoff run signoff/bxa_lane_eco3.toml --early $< --out $(SIGNOFF_DIR)/bxa_lane_eco3.early

# The partition's floorplan check fails on its utilization, a miss that signoff/pending lists,
# so it runs outside CI
check-floorplan-bxa_lane_eco3: $(B)/bxa_lane_eco3/detail_place/detail_place.def
	LEVEL=bxa_lane STAGE_INPUT=$< $(PNR) flow/check_floorplan.tcl

.PHONY: early-bxa_lane_eco3 check-floorplan-bxa_lane_eco3
.PHONY: ci-eco3 ci-eco3-function ci-eco3-function-bxa_lane ci-eco3-function-bxa_top ci-eco3-bxa_lane
.PHONY: ci-eco3-bxa_top layout-check-eco3-bxa_lane layout-check-eco3-bxa_top

# Hand-off views of the ECO 3 release, from the ECO 3 layouts, in build/eco3/handoff
handoff-eco3: eco3-src
	$(MAKE) handoff $(eco3_own_vars)

.PHONY: handoff-eco3

# Layout pictures of the ECO 3 levels, beside those of the earlier releases
pictures-eco3: runs/pictures/bxa_lane_eco3.png runs/pictures/bxa_top_eco3.png

runs/pictures/bxa_lane_eco3.png: PICTURE_WIDTH := 500

.PHONY: pictures-eco3
