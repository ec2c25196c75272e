# Targets that the sign-off command does not measure

TARGETS_DIR ?= $(B)/targets
SIGNOFF_DIR ?= $(B)/signoff

# Routed layouts with their slow-corner parasitics, as sign-off writes them. Set a SPEF
# variable empty to estimate the parasitics from placement before routing.
TARGETS_DEF_bxa_lane ?= $(SIGNOFF_DIR)/bxa_lane/layout/final.def
TARGETS_SPEF_bxa_lane ?= $(SIGNOFF_DIR)/bxa_lane/parasitics/slow_1p08V_125C.spef
TARGETS_DEF_bxa_top ?= $(SIGNOFF_DIR)/bxa_top/layout/final.def
TARGETS_SPEF_bxa_top ?= $(SIGNOFF_DIR)/bxa_top/parasitics/slow_1p08V_125C.spef

# Netlists and parasitics of both levels for flat timing, as sign-off writes them
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
spef_corner_slow := slow_1p08V_125C
spef_corner_fast := fast_1p32V_m40C
FLAT_TOP_NETLIST ?= $(SIGNOFF_DIR)/bxa_top/layout/final.v
FLAT_LANE_NETLIST ?= $(SIGNOFF_DIR)/bxa_lane/layout/final.v
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_TOP_SPEF_$(corner) ?= $$(SIGNOFF_DIR)/bxa_top/parasitics/$(spef_corner_$(corner)).spef))
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_LANE_SPEF_$(corner) ?= $$(SIGNOFF_DIR)/bxa_lane/parasitics/$(spef_corner_$(corner)).spef))

# Drivers allowed without parasitics. Extracted parasitics cover every driver.
FLAT_UNANNOTATED ?= 0

# Each script is seen to fail on a bad input, for example a tightened limit or a missing file:
#   make targets-bxa_lane TARGET_LIMIT_gray_spread=0.05
#   make targets-bxa_top TARGET_LIMIT_channel_width=40
#   make flat-timing-func-slow TARGET_LIMIT_clock_skew_block=0.01
#   make flat-timing-func-fast FLAT_LANE_SPEF_fast=build/none.spef

# Level targets, one session a mode
targets-bxa_lane: targets-bxa_lane-func targets-bxa_lane-shift
targets-bxa_top: targets-bxa_top-func

define level_targets
targets-$(1)-$(2):
	@mkdir -p $$(TARGETS_DIR)
	LEVEL=$(1) TARGETS_MODE=$(2) TARGETS_DIR=$$(TARGETS_DIR) TARGETS_DEF=$$(TARGETS_DEF_$(1)) \
	  TARGETS_SPEF=$$(TARGETS_SPEF_$(1)) $$(PNR) flow/targets/level.tcl 2>&1 | tee $$(TARGETS_DIR)/$(1).$(2).log
.PHONY: targets-$(1)-$(2)
endef
$(eval $(call level_targets,bxa_lane,func))
$(eval $(call level_targets,bxa_lane,shift))
$(eval $(call level_targets,bxa_top,func))

# Flat timing, one session a mode and corner
flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

define flat_timing
flat-timing-$(1)-$(2):
	@mkdir -p $$(TARGETS_DIR)
	FLAT_MODE=$(1) FLAT_CORNER=$(2) TARGETS_DIR=$$(TARGETS_DIR) FLAT_UNANNOTATED=$$(FLAT_UNANNOTATED) \
	  FLAT_TOP_NETLIST=$$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$$(FLAT_LANE_NETLIST) \
	  FLAT_TOP_SPEF=$$(FLAT_TOP_SPEF_$(2)) FLAT_LANE_SPEF=$$(FLAT_LANE_SPEF_$(2)) \
	  $$(PNR) flow/targets/flat_timing.tcl 2>&1 | tee $$(TARGETS_DIR)/flat.$(1).$(2).log
.PHONY: flat-timing-$(1)-$(2)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing,$(mode),$(corner)))))

.PHONY: targets-bxa_lane targets-bxa_top flat-timing

# A tightened limit must fail each script
targets-negative:
	@if $(MAKE) --no-print-directory targets-bxa_lane-func TARGET_LIMIT_gray_spread=0.05; then \
	  echo "targets: a gray_spread limit of 0.05 ns was not caught"; exit 1; fi
	@if $(MAKE) --no-print-directory targets-bxa_top-func TARGET_LIMIT_channel_width=40; then \
	  echo "targets: a channel_width limit of 40 um was not caught"; exit 1; fi
	@if $(MAKE) --no-print-directory flat-timing-func-slow TARGET_LIMIT_clock_skew_block=0.01; then \
	  echo "targets: a clock_skew_block limit of 0.01 ns was not caught"; exit 1; fi
	@echo "targets: every tightened limit failed as it must"

.PHONY: targets-negative
