# ECO 2: sign-off and the project's own scripts on the ECO 2 layouts

ECO2_LEVELS := bxa_lane_eco2 bxa_top_eco2
ECO2_OUT := $(B)/eco2

# The own scripts read the ECO 2 netlists, the sign-off runs' layouts and parasitics, the
# twice-patched RTL and the ECO 2 partition's views
eco2_own_vars = TESTS_OUT=$(ECO2_OUT)/tests TARGETS_DIR=$(ECO2_OUT)/targets \
  bxa_lane_NETLIST=$(B)/bxa_lane_eco2/final/final.v bxa_top_NETLIST=$(B)/bxa_top_eco2/final/final.v \
  LATENCY_BENCH=$(ECO2_SRC)/tb/bench.f \
  TARGETS_DEF_bxa_lane=$(SIGNOFF_DIR)/bxa_lane_eco2/layout/final.def \
  TARGETS_SPEF_bxa_lane=$(SIGNOFF_DIR)/bxa_lane_eco2/parasitics/slow_1p08V_125C.spef \
  TARGETS_DEF_bxa_top=$(SIGNOFF_DIR)/bxa_top_eco2/layout/final.def \
  TARGETS_SPEF_bxa_top=$(SIGNOFF_DIR)/bxa_top_eco2/parasitics/slow_1p08V_125C.spef \
  FLAT_TOP_NETLIST=$(SIGNOFF_DIR)/bxa_top_eco2/layout/final.v \
  FLAT_LANE_NETLIST=$(SIGNOFF_DIR)/bxa_lane_eco2/layout/final.v \
  $(foreach corner,slow fast,FLAT_TOP_SPEF_$(corner)=$(SIGNOFF_DIR)/bxa_top_eco2/parasitics/$(spef_corner_$(corner)).spef \
    FLAT_LANE_SPEF_$(corner)=$(SIGNOFF_DIR)/bxa_lane_eco2/parasitics/$(spef_corner_$(corner)).spef) \
  GRAY_TABLE=runs/gray_buses_eco2.rst \
  HANDOFF_DIR=$(ECO2_OUT)/handoff HANDOFF_LANE_VIEWS=$(B)/bxa_lane_eco2/abstract \
  TARGETS_PARTITION_VIEWS=$(B)/bxa_lane_eco2/abstract \
  $(foreach level,bxa_lane bxa_top,HANDOFF_GDS_$(level)=$(B)/$(level)_eco2/final/final.gds \
    HANDOFF_DEF_$(level)=$(SIGNOFF_DIR)/$(level)_eco2/layout/final.def \
    HANDOFF_NETLIST_$(level)=$(SIGNOFF_DIR)/$(level)_eco2/layout/final.v \
    HANDOFF_PARASITICS_$(level)=$(SIGNOFF_DIR)/$(level)_eco2/parasitics)

own-checks-eco2: eco2-src
	$(MAKE) own-checks $(eco2_own_vars)

own-negative-eco2: eco2-src
	$(MAKE) own-negative $(eco2_own_vars)

# Full sign-off runs of the ECO 2 configurations. The top's runs read the partition's verdict,
# so signoff-eco2 runs them after the partition's, in a make call of their own, and they do
# not name the partition's run as a prerequisite.
signoff-bxa_lane_eco2: eco2-bxa_lane
	signoff run signoff/bxa_lane_eco2.toml -j 4 --out $(SIGNOFF_DIR)/bxa_lane_eco2

signoff-bxa_top_eco2: eco2-bxa_top
	signoff run signoff/bxa_top_eco2.toml -j 4 --out $(SIGNOFF_DIR)/bxa_top_eco2

release-bxa_lane_eco2: eco2-bxa_lane
	signoff run signoff/bxa_lane_eco2.toml --release -j 4 --out $(SIGNOFF_DIR)/bxa_lane_eco2.release

release-bxa_top_eco2: eco2-bxa_top
	signoff run signoff/bxa_top_eco2.toml --release -j 4 --out $(SIGNOFF_DIR)/bxa_top_eco2.release

# Release 1.1's layouts from a clean checkout, ECO 1 and then ECO 2 at both levels, both ECO 2
# sign-off runs and their release bars, then the own scripts and their negative cases on the
# ECO 2 layouts. Each level's release run goes beside its plain run.
signoff-eco2:
	$(MAKE) -j 2 eco1-bxa_lane eco1-bxa_top eco2-bxa_lane eco2-bxa_top
	$(MAKE) -j 2 signoff-bxa_lane_eco2 release-bxa_lane_eco2
	$(MAKE) -j 2 signoff-bxa_top_eco2 release-bxa_top_eco2
	$(MAKE) own-checks-eco2
	$(MAKE) own-negative-eco2
	$(MAKE) -j 2 antenna-strict-eco2 antenna-strict-negative-eco2

# The kit's antenna deck, made stricter, on the top's GDS, which holds the partitions' too.
# Its negative case is the top's GDS before the routed repair placed its antenna diodes.
antenna-strict-eco2: eco2-bxa_top
	bash flow/targets/antenna_strict.sh $(B)/bxa_top_eco2/final/final.gds bxa_top $(ECO2_OUT)/antenna clean

$(ECO2_OUT)/antenna_negative/unrepaired.gds: $(B)/bxa_top_eco2/detail_route/detail_route.def \
  flow/common/gds.py $(B)/bxa_lane_eco2/final/final.gds $(eco2_lane_views)/bxa_lane.lef
	@mkdir -p $(@D)
	GDS_DEF=$< GDS_OUT=$@ GDS_DESIGN=bxa_top GDS_LEF="$(eco2_lane_views)/bxa_lane.lef" \
	  GDS_IN="$(B)/bxa_lane_eco2/final/final.gds" klayout -zz -r flow/common/gds.py 2>&1 | tee $(@D)/gds.log

antenna-strict-negative-eco2: $(ECO2_OUT)/antenna_negative/unrepaired.gds
	bash flow/targets/antenna_strict.sh $< bxa_top $(ECO2_OUT)/antenna_negative violations

.PHONY: own-checks-eco2 own-negative-eco2 signoff-bxa_lane_eco2 signoff-bxa_top_eco2
.PHONY: antenna-strict-eco2 antenna-strict-negative-eco2
.PHONY: release-bxa_lane_eco2 release-bxa_top_eco2 signoff-eco2

# Checks of ECO 2 for continuous integration: function checks of both levels on the
# twice-patched copy, the partition's ECO and the top's new layout through routing with
# equivalence and the layout checks, the frozen comparison of the partition, and the top's
# early sign-off and floorplan check. make ci runs those of ECO 3, the current release.

ci-eco2: ci-eco2-function ci-eco2-bxa_lane ci-eco2-bxa_top

ci-eco2-function: ci-eco2-function-bxa_lane ci-eco2-function-bxa_top
	python3 $(ECO2_SRC)/model/bxa_model.py --self-test

ci-eco2-function-bxa_lane ci-eco2-function-bxa_top: ci-eco2-function-%: eco2-src
	signoff run signoff/$*_eco2.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	  --out $(SIGNOFF_DIR)/ci_eco2_function_$*

ci-eco2-bxa_lane: eco2-bxa_lane equiv-bxa_lane_eco2 layout-check-eco2-bxa_lane
ci-eco2-bxa_top: eco2-bxa_top equiv-bxa_top_eco2 layout-check-eco2-bxa_top early-bxa_top_eco2 \
  check-floorplan-bxa_top_eco2

layout-check-eco2-bxa_lane: eco2-bxa_lane
	signoff run signoff/bxa_lane_eco2.toml --only macros,grid,routing,sdc,constrained,slack,frozen -j 2 \
	  --out $(SIGNOFF_DIR)/bxa_lane_eco2.layout

layout-check-eco2-bxa_top: eco2-bxa_top
	signoff run signoff/bxa_top_eco2.toml --only macros,grid,routing,sdc,constrained,slack -j 2 \
	  --out $(SIGNOFF_DIR)/bxa_top_eco2.layout

early-bxa_top_eco2: $(B)/bxa_top_eco2/detail_place/detail_place.def
	signoff run signoff/bxa_top_eco2.toml --early $< --out $(SIGNOFF_DIR)/bxa_top_eco2.early

check-floorplan-bxa_top_eco2: $(B)/bxa_top_eco2/detail_place/detail_place.def
	LEVEL=bxa_top STAGE_INPUT=$< PARTITION_VIEWS=$(eco2_lane_views) \
	  LEVEL_SETTINGS=flow/bxa_top/eco2_settings.tcl $(PNR) flow/check_floorplan.tcl

.PHONY: ci-eco2 ci-eco2-function ci-eco2-function-bxa_lane ci-eco2-function-bxa_top ci-eco2-bxa_lane
.PHONY: ci-eco2-bxa_top layout-check-eco2-bxa_lane layout-check-eco2-bxa_top early-bxa_top_eco2
.PHONY: check-floorplan-bxa_top_eco2

# Frozen exceptions of the partition, from its ECO 2 change report
eco2-frozen: eco2-bxa_lane
	python3 eco/eco2_frozen.py bxa_lane $(B)/bxa_lane_eco2/eco2/changes.rpt signoff/bxa_lane_eco2.frozen.toml

.PHONY: eco2-frozen

# Hand-off views of the ECO 2 release, from the ECO 2 layouts, in build/eco2/handoff
handoff-eco2: eco2-src
	$(MAKE) handoff $(eco2_own_vars)

.PHONY: handoff-eco2

# Layout pictures of the ECO 2 levels, beside those of release 1.1 and ECO 1
pictures-eco2: runs/pictures/bxa_lane_eco2.png runs/pictures/bxa_top_eco2.png

runs/pictures/bxa_lane_eco2.png: PICTURE_WIDTH := 500

.PHONY: pictures-eco2
