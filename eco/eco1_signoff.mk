# ECO 1: sign-off and the project's own scripts on the ECO'd layouts

ECO1_LEVELS := bxa_lane_eco1 bxa_top_eco1
ECO1_OUT := $(B)/eco1

# The own scripts read the ECO'd netlists, the sign-off runs' layouts and parasitics, the
# patched RTL and the ECO'd partition's views
eco1_own_vars = TESTS_OUT=$(ECO1_OUT)/tests TARGETS_DIR=$(ECO1_OUT)/targets \
  bxa_lane_NETLIST=$(B)/bxa_lane_eco1/final/final.v bxa_top_NETLIST=$(B)/bxa_top_eco1/final/final.v \
  LATENCY_BENCH=$(ECO1_SRC)/tb/bench.f \
  TARGETS_DEF_bxa_lane=$(SIGNOFF_DIR)/bxa_lane_eco1/layout/final.def \
  TARGETS_SPEF_bxa_lane=$(SIGNOFF_DIR)/bxa_lane_eco1/parasitics/slow_1p08V_125C.spef \
  TARGETS_DEF_bxa_top=$(SIGNOFF_DIR)/bxa_top_eco1/layout/final.def \
  TARGETS_SPEF_bxa_top=$(SIGNOFF_DIR)/bxa_top_eco1/parasitics/slow_1p08V_125C.spef \
  FLAT_TOP_NETLIST=$(SIGNOFF_DIR)/bxa_top_eco1/layout/final.v \
  FLAT_LANE_NETLIST=$(SIGNOFF_DIR)/bxa_lane_eco1/layout/final.v \
  $(foreach corner,slow fast,FLAT_TOP_SPEF_$(corner)=$(SIGNOFF_DIR)/bxa_top_eco1/parasitics/$(spef_corner_$(corner)).spef \
    FLAT_LANE_SPEF_$(corner)=$(SIGNOFF_DIR)/bxa_lane_eco1/parasitics/$(spef_corner_$(corner)).spef) \
  GRAY_TABLE=runs/gray_buses_eco1.rst \
  HANDOFF_DIR=$(ECO1_OUT)/handoff HANDOFF_LANE_VIEWS=$(B)/bxa_lane_eco1/abstract \
  $(foreach level,bxa_lane bxa_top,HANDOFF_GDS_$(level)=$(B)/$(level)_eco1/final/final.gds \
    HANDOFF_DEF_$(level)=$(SIGNOFF_DIR)/$(level)_eco1/layout/final.def \
    HANDOFF_NETLIST_$(level)=$(SIGNOFF_DIR)/$(level)_eco1/layout/final.v \
    HANDOFF_PARASITICS_$(level)=$(SIGNOFF_DIR)/$(level)_eco1/parasitics)

own-checks-eco1: eco1-src
	$(MAKE) own-checks $(eco1_own_vars)

own-negative-eco1: eco1-src
	$(MAKE) own-negative $(eco1_own_vars)

# Full sign-off runs of the ECO configurations. The top's runs read the partition's verdict,
# so signoff-eco1 runs them after the partition's, in a make call of their own. They do not
# name the partition's run as a prerequisite, which would run it again.
signoff-bxa_lane_eco1: eco1-bxa_lane
	signoff run signoff/bxa_lane_eco1.toml -j 4 --out $(SIGNOFF_DIR)/bxa_lane_eco1

signoff-bxa_top_eco1: eco1-bxa_top
	signoff run signoff/bxa_top_eco1.toml -j 4 --out $(SIGNOFF_DIR)/bxa_top_eco1

release-bxa_lane_eco1: eco1-bxa_lane
	signoff run signoff/bxa_lane_eco1.toml --release -j 4 --out $(SIGNOFF_DIR)/bxa_lane_eco1.release

release-bxa_top_eco1: eco1-bxa_top
	signoff run signoff/bxa_top_eco1.toml --release -j 4 --out $(SIGNOFF_DIR)/bxa_top_eco1.release

# Release 1.1's layouts from a clean checkout, the ECO at both levels, both ECO sign-off runs
# and their release bars, then the own scripts and their negative cases. Each level's release
# run goes beside its plain run.
signoff-eco1:
	$(MAKE) -j 2 eco1-bxa_lane eco1-bxa_top
	$(MAKE) -j 2 signoff-bxa_lane_eco1 release-bxa_lane_eco1
	$(MAKE) -j 2 signoff-bxa_top_eco1 release-bxa_top_eco1
	$(MAKE) own-checks-eco1
	$(MAKE) own-negative-eco1

.PHONY: own-checks-eco1 own-negative-eco1 signoff-bxa_lane_eco1 signoff-bxa_top_eco1
.PHONY: release-bxa_lane_eco1 release-bxa_top_eco1 signoff-eco1

# Checks of the ECO outside CI: function checks on the patched copy, and both levels' ECO through
# routing with equivalence, the frozen comparison and the layout checks
ci-eco1: ci-eco1-function ci-eco1-bxa_lane ci-eco1-bxa_top

ci-eco1-function: ci-eco1-function-bxa_lane ci-eco1-function-bxa_top
	python3 $(ECO1_SRC)/model/bxa_model.py --self-test

ci-eco1-function-bxa_lane ci-eco1-function-bxa_top: ci-eco1-function-%: eco1-src
	signoff run signoff/$*_eco1.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	  --out $(SIGNOFF_DIR)/ci_eco1_function_$*

ci-eco1-bxa_lane ci-eco1-bxa_top: ci-eco1-%: eco1-% equiv-%_eco1 layout-check-eco1-%

layout-check-eco1-%: eco1-%
	signoff run signoff/$*_eco1.toml --only macros,grid,routing,sdc,constrained,slack,frozen -j 2 \
	  --out $(SIGNOFF_DIR)/$*_eco1.layout

.PHONY: ci-eco1 ci-eco1-function ci-eco1-function-bxa_lane ci-eco1-function-bxa_top ci-eco1-bxa_lane ci-eco1-bxa_top

# Frozen exceptions of each level, from its ECO's change report
eco1-frozen: eco1-bxa_lane eco1-bxa_top
	python3 eco/eco1_frozen.py bxa_lane $(B)/bxa_lane_eco1/eco1/changes.rpt signoff/bxa_lane_eco1.frozen.toml
	python3 eco/eco1_frozen.py bxa_top $(B)/bxa_top_eco1/eco1/changes.rpt signoff/bxa_top_eco1.frozen.toml

.PHONY: eco1-frozen

# Hand-off views of release 1.2, from the ECO'd layouts, in build/eco1/handoff
handoff-eco1: eco1-src
	$(MAKE) handoff $(eco1_own_vars)

.PHONY: handoff-eco1

# Layout pictures of the ECO'd levels, beside release 1.1's
pictures-eco1: runs/pictures/bxa_lane_eco1.png runs/pictures/bxa_top_eco1.png

runs/pictures/bxa_lane_eco1.png: PICTURE_WIDTH := 500

.PHONY: pictures-eco1
