# Hand-off views of both levels

# Inputs, from this build or from any other that holds the signed-off layouts:
#   make handoff HANDOFF_BUILD=/path/to/build
HANDOFF_BUILD ?= $(B)
HANDOFF_SIGNOFF ?= $(HANDOFF_BUILD)/signoff
HANDOFF_LANE_VIEWS ?= $(HANDOFF_BUILD)/bxa_lane/abstract
HANDOFF_DIR ?= $(B)/handoff
$(foreach level,$(LEVELS),$(eval HANDOFF_GDS_$(level) ?= $$(HANDOFF_BUILD)/$(level)/final/final.gds))
$(foreach level,$(LEVELS),$(eval HANDOFF_DEF_$(level) ?= $$(HANDOFF_SIGNOFF)/$(level)/layout/final.def))
$(foreach level,$(LEVELS),$(eval HANDOFF_NETLIST_$(level) ?= $$(HANDOFF_SIGNOFF)/$(level)/layout/final.v))
$(foreach level,$(LEVELS),$(eval HANDOFF_PARASITICS_$(level) ?= $$(HANDOFF_SIGNOFF)/$(level)/parasitics))

HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
handoff_spef_slow := slow_1p08V_125C
handoff_spef_typ := typ_1p20V_25C
handoff_spef_fast := fast_1p32V_m40C

# A view's Liberty name by level, mode and corner
handoff_lib = $(HANDOFF_DIR)/$(1)/$(1)$(if $(filter shift,$(2)),_shift)_$(3).lib
handoff_files = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lib,$(1),$(mode),$(corner)))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)

handoff: handoff-bxa_lane handoff-bxa_top
handoff-bxa_lane: $(call handoff_files,bxa_lane) $(HANDOFF_DIR)/bxa_lane/bxa_lane.crossings.sdc
handoff-bxa_top: $(call handoff_files,bxa_top)
.PHONY: handoff handoff-bxa_lane handoff-bxa_top

# Layout, netlist and parasitics of each level, as signed off
define handoff_copies
$(HANDOFF_DIR)/$(1)/$(1).gds: $$(HANDOFF_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $$(HANDOFF_NETLIST_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef: $$(HANDOFF_PARASITICS_$(1))/$(handoff_spef_$(corner)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_copies,$(level))))

# Constraints of each mode. The partition's functional file sources its crossings, which are
# found beside it once handed off.
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: constraints/$(1).$(2).sdc
	@mkdir -p $$(@D)
	sed -e 's|^source constraints/\(.*\.crossings\.sdc\)$$$$|source [file join [file dirname [info script]] \1]|' $$< >$$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

$(HANDOFF_DIR)/bxa_lane/bxa_lane.crossings.sdc: constraints/bxa_lane.crossings.sdc
	@mkdir -p $(@D)
	cp $< $@

# Partition views, as the top's flow uses them
$(HANDOFF_DIR)/bxa_lane/bxa_lane.lef: $(HANDOFF_LANE_VIEWS)/bxa_lane.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/bxa_lane/bxa_lane_%.lib: $(HANDOFF_LANE_VIEWS)/bxa_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The top's flow needs no typical shift view of the partition, so it is written here
handoff_views := $(HANDOFF_DIR)/views
$(HANDOFF_DIR)/bxa_lane/bxa_lane_shift_typ.lib: $(handoff_views)/bxa_lane/bxa_lane_shift_typ.lib
	@mkdir -p $(@D)
	cp $< $@

$(handoff_views)/bxa_lane/bxa_lane_shift_typ.lib: $(HANDOFF_DEF_bxa_lane) flow/bxa_lane/abstract.tcl \
  constraints/bxa_lane.shift.sdc
	@mkdir -p $(@D)
	MODE=shift CORNER=typ VIEW_INPUT=$< VIEW_DIR=$(@D) \
	  $(PNR) flow/bxa_lane/abstract.tcl 2>&1 | tee $(@D)/abstract_shift_typ.log

# Top views, each corner and mode in a session of its own, over the partition's handed-off
# views of the same corner and mode. The LEF comes from the slow functional session.
handoff_top_inputs = $(HANDOFF_DEF_bxa_top) flow/bxa_top/abstract.tcl constraints/bxa_top.$(1).sdc \
  $(HANDOFF_DIR)/bxa_lane/bxa_lane.lef $(call handoff_lib,bxa_lane,$(1),$(2)) \
  $(HANDOFF_PARASITICS_bxa_top)/$(handoff_spef_$(2)).spef
handoff_top_view = MODE=$(1) CORNER=$(2) VIEW_INPUT=$(HANDOFF_DEF_bxa_top) \
  VIEW_SPEF=$(HANDOFF_PARASITICS_bxa_top)/$(handoff_spef_$(2)).spef \
  VIEW_LANE_LEF=$(HANDOFF_DIR)/bxa_lane/bxa_lane.lef VIEW_LANE_LIB=$(call handoff_lib,bxa_lane,$(1),$(2)) \
  VIEW_DIR=$(handoff_views)/bxa_top $(PNR) flow/bxa_top/abstract.tcl 2>&1 \
  | tee $(handoff_views)/bxa_top/abstract$(if $(filter shift,$(1)),_shift)_$(2).log

$(handoff_views)/bxa_top/bxa_top.lef $(handoff_views)/bxa_top/bxa_top_slow.lib &: $(call handoff_top_inputs,func,slow)
	@mkdir -p $(@D)
	$(call handoff_top_view,func,slow)

$(foreach corner,typ fast,$(eval $(handoff_views)/bxa_top/bxa_top_$(corner).lib: \
  $(call handoff_top_inputs,func,$(corner)) ; @mkdir -p $$(@D) && $(call handoff_top_view,func,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(handoff_views)/bxa_top/bxa_top_shift_$(corner).lib: \
  $(call handoff_top_inputs,shift,$(corner)) ; @mkdir -p $$(@D) && $(call handoff_top_view,shift,$(corner))))

$(HANDOFF_DIR)/bxa_top/bxa_top.lef: $(handoff_views)/bxa_top/bxa_top.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/bxa_top/bxa_top_%.lib: $(handoff_views)/bxa_top/bxa_top_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Each level's Liberty against flat timing of its layout at the ports, one session a side
# The partition's views are written from the flow's own extraction, which reads up to 2% slower
# than sign-off's at the slow corner, near 100 ps on the longest output paths.
HANDOFF_TOLERANCE ?= 0.1
HANDOFF_TOLERANCE_REASON ?= because the partition views come from the flow's own extraction, \
  whose slow-corner output delays read up to 2% (96 ps) apart from sign-off's parasitics
# rst_n is bounded by set_max_delay -ignore_clock_latency. A view turns that bound into a setup
# arc from which the partition's own clock latency is already taken, so its figure reads 0.4 to
# 2.0 ns later than the layout allows. The reset is timed flat instead (make flat-timing).
HANDOFF_RESET_REASON ?= its bound ignores clock latency, which a view's setup arc cannot express, so it is timed flat
handoff_compare := $(HANDOFF_DIR)/compare
handoff_cases := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))
handoff_flat_top = PORT_LANE_NETLIST=$(HANDOFF_DIR)/bxa_lane/bxa_lane.v \
  PORT_LANE_SPEF=$(HANDOFF_DIR)/bxa_lane/bxa_lane_$(1).spef

define handoff_case
$(handoff_compare)/$(1).$(2).$(3)/view.tsv: $(call handoff_lib,$(1),$(2),$(3)) $(HANDOFF_DIR)/$(1)/$(1).v \
  $(HANDOFF_DIR)/$(1)/$(1).$(2).sdc flow/handoff/port_timing.tcl
	@mkdir -p $$(@D)
	PORT_SIDE=view PORT_LEVEL=$(1) PORT_MODE=$(2) PORT_CORNER=$(3) PORT_TABLE=$$@ \
	  PORT_LIB=$$< PORT_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v PORT_SDC=$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc \
	  $$(PNR) flow/handoff/port_timing.tcl 2>&1 | tee $$(@D)/view.log

$(handoff_compare)/$(1).$(2).$(3)/flat.tsv: $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef $(HANDOFF_DIR)/$(1)/$(1).v \
  $(HANDOFF_DIR)/$(1)/$(1).$(2).sdc flow/handoff/port_timing.tcl \
  $(if $(filter bxa_top,$(1)),$(HANDOFF_DIR)/bxa_lane/bxa_lane.v $(HANDOFF_DIR)/bxa_lane/bxa_lane_$(3).spef) \
  $(if $(filter bxa_lane,$(1)),$(HANDOFF_DIR)/bxa_lane/bxa_lane.crossings.sdc)
	@mkdir -p $$(@D)
	PORT_SIDE=flat PORT_LEVEL=$(1) PORT_MODE=$(2) PORT_CORNER=$(3) PORT_TABLE=$$@ \
	  PORT_SPEF=$$< PORT_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v PORT_SDC=$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc \
	  $(if $(filter bxa_top,$(1)),$(call handoff_flat_top,$(3))) \
	  $$(PNR) flow/handoff/port_timing.tcl 2>&1 | tee $$(@D)/flat.log
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_case,$(level),$(mode),$(corner))))))

handoff-compare: $(foreach case,$(handoff_cases),$(handoff_compare)/$(case)/view.tsv $(handoff_compare)/$(case)/flat.tsv)
	python3 flow/handoff/compare.py --tolerance $(HANDOFF_TOLERANCE) --reason "$(HANDOFF_TOLERANCE_REASON)" \
	  --exclude "rst_n=$(HANDOFF_RESET_REASON)" \
	  --folder $(handoff_compare) $(handoff_cases) 2>&1 | tee $(handoff_compare)/summary.txt

# A view with one output 0.5 ns late, and one without a pin, must each fail the comparison
handoff_negative := $(HANDOFF_DIR)/negative
handoff_negative_view = PORT_SIDE=view PORT_LEVEL=bxa_lane PORT_MODE=func PORT_CORNER=slow \
  PORT_TABLE=$(handoff_negative)/$(1)/bxa_lane.func.slow/view.tsv PORT_LIB=$(handoff_negative)/$(1)/bxa_lane_slow.lib \
  PORT_NETLIST=$(HANDOFF_DIR)/bxa_lane/bxa_lane.v PORT_SDC=$(HANDOFF_DIR)/bxa_lane/bxa_lane.func.sdc \
  $(PNR) flow/handoff/port_timing.tcl
handoff_negative_compare = python3 flow/handoff/compare.py --tolerance $(HANDOFF_TOLERANCE) \
  --reason "negative case" --folder $(handoff_negative)/$(1) bxa_lane.func.slow

handoff-compare-negative: $(HANDOFF_DIR)/bxa_lane/bxa_lane_slow.lib $(handoff_compare)/bxa_lane.func.slow/flat.tsv
	rm -rf $(handoff_negative)
	@mkdir -p $(handoff_negative)/late/bxa_lane.func.slow $(handoff_negative)/dropped/bxa_lane.func.slow
	python3 flow/handoff/damage.py $< $(handoff_negative)/late/bxa_lane_slow.lib --pin slot_valid --shift 0.5
	cp $(handoff_compare)/bxa_lane.func.slow/flat.tsv $(handoff_negative)/late/bxa_lane.func.slow/
	$(call handoff_negative_view,late) 2>&1 | tee $(handoff_negative)/late/view.log
	@if $(call handoff_negative_compare,late) 2>&1 | tee $(handoff_negative)/late/compare.txt; then \
	  echo "handoff-compare-negative: slot_valid 0.5 ns late was not caught"; exit 1; fi
	@grep -Eq "FAIL bxa_lane.func.slow: slot_valid output_max differs by \+[45][0-9]{2} ps" $(handoff_negative)/late/compare.txt || \
	  { echo "handoff-compare-negative: the comparison failed, but not on slot_valid"; exit 1; }
	python3 flow/handoff/damage.py $< $(handoff_negative)/dropped/bxa_lane_slow.lib --pin cfg_ack --drop
	cp $(handoff_compare)/bxa_lane.func.slow/flat.tsv $(handoff_negative)/dropped/bxa_lane.func.slow/
	@if $(call handoff_negative_view,dropped) 2>&1 | tee $(handoff_negative)/dropped/view.log; then \
	  echo "handoff-compare-negative: a view without cfg_ack was read without an error"; exit 1; fi
	@grep -q "the view has no pin for 1 ports: cfg_ack" $(handoff_negative)/dropped/view.log || \
	  { echo "handoff-compare-negative: the view session failed, but not on cfg_ack"; exit 1; }
	@if $(call handoff_negative_compare,dropped) 2>&1 | tee $(handoff_negative)/dropped/compare.txt; then \
	  echo "handoff-compare-negative: the comparison passed without the view's table"; exit 1; fi
	@echo "handoff-compare-negative: the late output and the dropped pin both failed as they must"

.PHONY: handoff-compare handoff-compare-negative
