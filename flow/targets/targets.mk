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
	  TARGETS_SPEF=$$(TARGETS_SPEF_$(1)) $$(if $$(TARGETS_PARTITION_VIEWS),PARTITION_VIEWS=$$(TARGETS_PARTITION_VIEWS)) \
	  $$(PNR) flow/targets/level.tcl 2>&1 | tee $$(TARGETS_DIR)/$(1).$(2).log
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

# Gray pointer buses of the partition alone and of every copy in the flat top, one session for
# each level and corner, then the table. GRAY_RUN names the run whose layouts are read.
GRAY_TABLE ?= runs/gray_buses.rst
GRAY_RUN ?=
GRAY_SCOPES := partition top

define gray_measure
gray-measure-$(1)-$(2):
	@mkdir -p $$(TARGETS_DIR)
	GRAY_STEP=measure GRAY_SCOPE=$(1) GRAY_CORNER=$(2) TARGETS_DIR=$$(TARGETS_DIR) \
	  FLAT_UNANNOTATED=$$(FLAT_UNANNOTATED) FLAT_TOP_NETLIST=$$(FLAT_TOP_NETLIST) \
	  FLAT_LANE_NETLIST=$$(FLAT_LANE_NETLIST) FLAT_TOP_SPEF=$$(FLAT_TOP_SPEF_$(2)) \
	  FLAT_LANE_SPEF=$$(FLAT_LANE_SPEF_$(2)) \
	  $$(PNR) flow/targets/gray_table.tcl 2>&1 | tee $$(TARGETS_DIR)/gray.$(1).$(2).log
.PHONY: gray-measure-$(1)-$(2)
endef
$(foreach scope,$(GRAY_SCOPES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call gray_measure,$(scope),$(corner)))))

# The table from the measurements in a folder: $(call gray_table_step,TABLE,FOLDER)
gray_table_step = GRAY_STEP=table GRAY_TABLE=$(1) GRAY_RUN="$(GRAY_RUN)" TARGETS_DIR=$(2) \
  SIGNOFF_DIR=$(SIGNOFF_DIR) $(PNR) flow/targets/gray_table.tcl 2>&1 | tee $(2)/gray.table.log

gray-table: $(foreach scope,$(GRAY_SCOPES),$(foreach corner,$(FLAT_CORNERS),gray-measure-$(scope)-$(corner)))
	$(call gray_table_step,$(GRAY_TABLE),$(TARGETS_DIR))

# A tightened spread limit, a bus left out of the measurements and a missing SPEF must each
# fail. The bad runs write their tables under TARGETS_DIR, to leave the committed one alone.
GRAY_MISSING_DIR := $(TARGETS_DIR)/gray_missing_bus

gray-table-negative:
	@if $(MAKE) --no-print-directory gray-table TARGET_LIMIT_gray_spread=0.05 \
	    GRAY_TABLE=$(TARGETS_DIR)/gray_buses.negative.rst; then \
	  echo "gray-table: a gray_spread limit of 0.05 ns was not caught"; exit 1; fi
	@grep -q "FAIL, not listed in signoff/pending: gray_spread" $(TARGETS_DIR)/gray.table.log || \
	  { echo "gray-table: the tightened limit failed for another reason"; exit 1; }
	@rm -rf $(GRAY_MISSING_DIR) && mkdir -p $(GRAY_MISSING_DIR)
	@cp $(TARGETS_DIR)/gray.*.tsv $(GRAY_MISSING_DIR)/
	@sed -i '/^u_lane2\t/d' $(GRAY_MISSING_DIR)/gray.top.slow.tsv
	@if $(call gray_table_step,$(GRAY_MISSING_DIR)/gray_buses.rst,$(GRAY_MISSING_DIR)); then \
	  echo "gray-table: a missing u_lane2 bus was not caught"; exit 1; fi
	@grep -q "holds buses .* expected" $(GRAY_MISSING_DIR)/gray.table.log || \
	  { echo "gray-table: the missing bus failed for another reason"; exit 1; }
	@if $(MAKE) --no-print-directory gray-measure-top-fast FLAT_LANE_SPEF_fast=$(TARGETS_DIR)/none.spef; then \
	  echo "gray-table: a missing partition SPEF was not caught"; exit 1; fi
	@grep -q "partition parasitics .* is missing" $(TARGETS_DIR)/gray.top.fast.log || \
	  { echo "gray-table: the missing SPEF failed for another reason"; exit 1; }
	@echo "gray-table: every bad input failed as it must"

.PHONY: gray-table gray-table-negative
