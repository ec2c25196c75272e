# Top level rules

# Partition views, from the lane's routed layout
LANE_VIEW_STAGE ?= final
lane_view_input = $(call stage_output,bxa_lane,$(LANE_VIEW_STAGE))
lane_views := $(B)/bxa_lane/abstract
lane_view_files := $(lane_views)/bxa_lane.lef \
  $(foreach corner,slow typ fast,$(lane_views)/bxa_lane_$(corner).lib) \
  $(foreach corner,slow fast,$(lane_views)/bxa_lane_shift_$(corner).lib)

$(lane_views)/views.sum: $(lane_view_input) FORCE
	@tclsh flow/common/stamp.tcl $@ $(lane_view_input) flow/bxa_lane/abstract.tcl \
	  flow/bxa_lane/setup.tcl flow/common/cells.tcl $(wildcard constraints/bxa_lane.*.sdc) tools/tools.mk

# Write each corner in a session of its own; the LEF comes from the slow one
$(lane_views)/bxa_lane.lef $(lane_views)/bxa_lane_slow.lib &: $(lane_views)/views.sum
	@mkdir -p $(@D)
	CORNER=slow VIEW_INPUT=$(lane_view_input) VIEW_DIR=$(@D) \
	  $(PNR) flow/bxa_lane/abstract.tcl 2>&1 | tee $(@D)/abstract_slow.log

$(lane_views)/bxa_lane_typ.lib $(lane_views)/bxa_lane_fast.lib: $(lane_views)/bxa_lane_%.lib: $(lane_views)/views.sum
	@mkdir -p $(@D)
	CORNER=$* VIEW_INPUT=$(lane_view_input) VIEW_DIR=$(@D) \
	  $(PNR) flow/bxa_lane/abstract.tcl 2>&1 | tee $(@D)/abstract_$*.log

# Shift views time every partition register on scan_clk, for the top's shift mode
$(lane_views)/bxa_lane_shift_slow.lib $(lane_views)/bxa_lane_shift_fast.lib: $(lane_views)/bxa_lane_shift_%.lib: $(lane_views)/views.sum
	@mkdir -p $(@D)
	MODE=shift CORNER=$* VIEW_INPUT=$(lane_view_input) VIEW_DIR=$(@D) \
	  $(PNR) flow/bxa_lane/abstract.tcl 2>&1 | tee $(@D)/abstract_shift_$*.log

abstract-bxa_lane: $(lane_view_files)
.PHONY: abstract-bxa_lane

# Every top stage reads the partition's views, so a new view redoes them
$(foreach stage,$(PNR_STAGES),$(call stage_output,bxa_top,$(stage))): $(lane_view_files)

# The top's GDS takes in the lane's
gds_lef_bxa_top = $(lane_views)/bxa_lane.lef
gds_in_bxa_top = $(B)/bxa_lane/final/final.gds
$(B)/bxa_top/final/final.gds: $(B)/bxa_lane/final/final.gds $(lane_views)/bxa_lane.lef

bxa_top: $(call stage_output,bxa_top,place_timing) $(B)/bxa_top/final/final.gds
.PHONY: bxa_top
