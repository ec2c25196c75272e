# Hand-off views of both levels

# Inputs, from this build or from any other that holds the signed-off layouts:
#   make handoff HANDOFF_BUILD=/path/to/build
HANDOFF_BUILD ?= $(B)
HANDOFF_SIGNOFF ?= $(HANDOFF_BUILD)/signoff
HANDOFF_LANE_VIEWS ?= $(HANDOFF_BUILD)/bxa_lane/abstract
HANDOFF_DIR ?= $(B)/handoff
handoff_views := $(HANDOFF_DIR)/views
$(foreach level,$(LEVELS),$(eval HANDOFF_GDS_$(level) ?= $$(HANDOFF_BUILD)/$(level)/final/final.gds))
$(foreach level,$(LEVELS),$(eval HANDOFF_DEF_$(level) ?= $$(HANDOFF_SIGNOFF)/$(level)/layout/final.def))
$(foreach level,$(LEVELS),$(eval HANDOFF_NETLIST_$(level) ?= $$(HANDOFF_SIGNOFF)/$(level)/layout/final.v))
$(foreach level,$(LEVELS),$(eval HANDOFF_PARASITICS_$(level) ?= $$(HANDOFF_SIGNOFF)/$(level)/parasitics))

HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
handoff_spef_slow := slow_1p08V_125C
handoff_spef_typ := typ_1p20V_25C
handoff_spef_fast := fast_1p32V_m40C

# A view's Liberty and constraints by level, mode and corner
handoff_lib = $(HANDOFF_DIR)/$(1)/$(1)$(if $(filter shift,$(2)),_shift)_$(3).lib
handoff_sdc_file = $(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc
handoff_files = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(call handoff_lib,$(1),$(mode),$(corner)) $(call handoff_sdc_file,$(1),$(mode),$(corner)))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)

# Sessions that must time as the sign-off command does run in its timer. On the partition the
# router's timer found a mean arrival 4 ps away and picked another register for it.
HANDOFF_THREADS ?= 1
HANDOFF_TIMER ?= openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit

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

# Constraints of each mode and corner. The budgets count from the mean clock arrival, which the
# sign-off helper finds in the routed layout. Each file carries the reference pin that the helper
# gave at its corner, so that it stands alone. The top is read with the partition's functional
# views, as its sign-off reads it in both modes. The partition's functional files source its
# crossings, which are found beside them once handed off.
handoff_reference_inputs = $(HANDOFF_DEF_$(1)) $(HANDOFF_PARASITICS_$(1))/$(handoff_spef_$(2)).spef \
  $(if $(filter bxa_top,$(1)),$(HANDOFF_DIR)/bxa_lane/bxa_lane.lef $(HANDOFF_DIR)/bxa_lane/bxa_lane_$(2).lib)
handoff_reference_top = REFERENCE_LANE_LEF=$(HANDOFF_DIR)/bxa_lane/bxa_lane.lef \
  REFERENCE_LANE_LIB=$(HANDOFF_DIR)/bxa_lane/bxa_lane_$(1).lib

define handoff_sdc
$(call handoff_sdc_file,$(1),$(2),$(3)): constraints/$(1).$(2).sdc $(wildcard constraints/$(1).crossings.sdc) \
  flow/handoff/reference.tcl $(call handoff_reference_inputs,$(1),$(3))
	@mkdir -p $$(@D) $(handoff_views)/$(1)
	REFERENCE_LEVEL=$(1) REFERENCE_MODE=$(2) REFERENCE_CORNER=$(3) REFERENCE_SDC=$$< REFERENCE_OUT=$$@ \
	  REFERENCE_DEF=$(HANDOFF_DEF_$(1)) REFERENCE_SPEF=$(HANDOFF_PARASITICS_$(1))/$(handoff_spef_$(3)).spef \
	  $(if $(filter bxa_top,$(1)),$(call handoff_reference_top,$(3))) \
	  $$(HANDOFF_TIMER) flow/handoff/reference.tcl 2>&1 | tee $(handoff_views)/$(1)/reference.$(2).$(3).log
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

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
  $(call handoff_sdc_file,$(1),$(2),$(3)) flow/handoff/port_timing.tcl
	@mkdir -p $$(@D)
	PORT_SIDE=view PORT_LEVEL=$(1) PORT_MODE=$(2) PORT_CORNER=$(3) PORT_TABLE=$$@ PORT_STANDALONE=1 \
	  PORT_LIB=$$< PORT_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v PORT_SDC=$(call handoff_sdc_file,$(1),$(2),$(3)) \
	  $$(PNR) flow/handoff/port_timing.tcl 2>&1 | tee $$(@D)/view.log

$(handoff_compare)/$(1).$(2).$(3)/flat.tsv: $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef $(HANDOFF_DIR)/$(1)/$(1).v \
  $(call handoff_sdc_file,$(1),$(2),$(3)) flow/handoff/port_timing.tcl \
  $(if $(filter bxa_top,$(1)),$(HANDOFF_DIR)/bxa_lane/bxa_lane.v $(HANDOFF_DIR)/bxa_lane/bxa_lane_$(3).spef) \
  $(if $(filter bxa_lane,$(1)),$(HANDOFF_DIR)/bxa_lane/bxa_lane.crossings.sdc)
	@mkdir -p $$(@D)
	PORT_SIDE=flat PORT_LEVEL=$(1) PORT_MODE=$(2) PORT_CORNER=$(3) PORT_TABLE=$$@ PORT_STANDALONE=1 \
	  PORT_SPEF=$$< PORT_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v PORT_SDC=$(call handoff_sdc_file,$(1),$(2),$(3)) \
	  $(if $(filter bxa_top,$(1)),$(call handoff_flat_top,$(3))) \
	  $$(PNR) flow/handoff/port_timing.tcl 2>&1 | tee $$(@D)/flat.log

$(handoff_compare)/$(1).$(2).$(3)/signed.tsv: constraints/$(1).$(2).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
  $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef flow/handoff/port_timing.tcl $(wildcard constraints/$(1).crossings.sdc) \
  $(if $(filter bxa_top,$(1)),$(HANDOFF_DIR)/bxa_lane/bxa_lane.lef $(HANDOFF_DIR)/bxa_lane/bxa_lane_$(3).lib)
	@mkdir -p $$(@D)
	$(call handoff_level,$(1),$(2),$(3),signed) PORT_SDC=$$< \
	  $$(HANDOFF_TIMER) flow/handoff/port_timing.tcl 2>&1 | tee $$(@D)/signed.log

$(handoff_compare)/$(1).$(2).$(3)/handoff.tsv: $(call handoff_sdc_file,$(1),$(2),$(3)) $(HANDOFF_DIR)/$(1)/$(1).v \
  $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef flow/handoff/port_timing.tcl \
  $(if $(filter bxa_lane,$(1)),$(HANDOFF_DIR)/bxa_lane/bxa_lane.crossings.sdc) \
  $(if $(filter bxa_top,$(1)),$(HANDOFF_DIR)/bxa_lane/bxa_lane.lef $(HANDOFF_DIR)/bxa_lane/bxa_lane_$(3).lib)
	@mkdir -p $$(@D)
	$(call handoff_level,$(1),$(2),$(3),handoff) PORT_SDC=$$< PORT_STANDALONE=1 \
	  $$(HANDOFF_TIMER) flow/handoff/port_timing.tcl 2>&1 | tee $$(@D)/handoff.log
endef

# Port slacks of a level as sign-off times it, with the partitions by their functional views
handoff_level = PORT_SIDE=level PORT_LEVEL=$(1) PORT_MODE=$(2) PORT_CORNER=$(3) \
  PORT_TABLE=$(handoff_compare)/$(1).$(2).$(3)/$(4).tsv \
  PORT_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v PORT_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
  $(if $(filter bxa_top,$(1)),PORT_LANE_LEF=$(HANDOFF_DIR)/bxa_lane/bxa_lane.lef \
    PORT_LIB=$(HANDOFF_DIR)/bxa_lane/bxa_lane_$(3).lib)

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_case,$(level),$(mode),$(corner))))))

handoff-compare: handoff-compare-views handoff-compare-references

handoff-compare-views: $(foreach case,$(handoff_cases),$(handoff_compare)/$(case)/view.tsv $(handoff_compare)/$(case)/flat.tsv)
	python3 flow/handoff/compare.py --tolerance $(HANDOFF_TOLERANCE) --reason "$(HANDOFF_TOLERANCE_REASON)" \
	  --exclude "rst_n=$(HANDOFF_RESET_REASON)" \
	  --folder $(handoff_compare) $(handoff_cases) 2>&1 | tee $(handoff_compare)/summary.txt

# Each level's port slacks under its hand-off constraints alone against those under the
# project's constraints, on the same layout in the same timer. Only the source of the
# reference differs, so the two must agree within half a picosecond.
HANDOFF_REFERENCE_TOLERANCE ?= 0.0005
HANDOFF_REFERENCE_REASON ?= because both sides time one layout in one timer and differ only in their constraints

handoff-compare-references: $(foreach case,$(handoff_cases),$(handoff_compare)/$(case)/handoff.tsv \
  $(handoff_compare)/$(case)/signed.tsv)
	python3 flow/handoff/compare.py --sides handoff signed --slack --tolerance $(HANDOFF_REFERENCE_TOLERANCE) \
	  --reason "$(HANDOFF_REFERENCE_REASON)" \
	  --folder $(handoff_compare) $(handoff_cases) 2>&1 | tee $(handoff_compare)/references.txt

# A view with one output 0.5 ns late, and one without a pin, must each fail the view comparison.
# Hand-off constraints that lost the clk_core reference, and a copy that sources the sign-off
# helper again, must each fail the reference comparison.
handoff_negative := $(HANDOFF_DIR)/negative
handoff_negative_view = PORT_SIDE=view PORT_LEVEL=bxa_lane PORT_MODE=func PORT_CORNER=slow PORT_STANDALONE=1 \
  PORT_TABLE=$(handoff_negative)/$(1)/bxa_lane.func.slow/view.tsv PORT_LIB=$(handoff_negative)/$(1)/bxa_lane_slow.lib \
  PORT_NETLIST=$(HANDOFF_DIR)/bxa_lane/bxa_lane.v PORT_SDC=$(call handoff_sdc_file,bxa_lane,func,slow) \
  $(PNR) flow/handoff/port_timing.tcl
handoff_negative_compare = python3 flow/handoff/compare.py --tolerance $(HANDOFF_TOLERANCE) \
  --reason "negative case" --folder $(handoff_negative)/$(1) bxa_lane.func.slow
handoff_negative_level = PORT_SIDE=level PORT_LEVEL=bxa_lane PORT_MODE=func PORT_CORNER=slow PORT_STANDALONE=1 \
  PORT_TABLE=$(handoff_negative)/$(1)/bxa_lane.func.slow/handoff.tsv PORT_SDC=$(handoff_negative)/$(1)/bxa_lane.func.slow.sdc \
  PORT_NETLIST=$(HANDOFF_DIR)/bxa_lane/bxa_lane.v PORT_SPEF=$(HANDOFF_DIR)/bxa_lane/bxa_lane_slow.spef \
  $(HANDOFF_TIMER) flow/handoff/port_timing.tcl
handoff_negative_references = python3 flow/handoff/compare.py --sides handoff signed --slack \
  --tolerance $(HANDOFF_REFERENCE_TOLERANCE) --reason "negative case" --folder $(handoff_negative)/$(1) bxa_lane.func.slow
handoff_negative_sdc = $(call handoff_sdc_file,bxa_lane,func,slow)

handoff-compare-negative: $(HANDOFF_DIR)/bxa_lane/bxa_lane_slow.lib $(handoff_compare)/bxa_lane.func.slow/flat.tsv \
  $(handoff_compare)/bxa_lane.func.slow/signed.tsv $(handoff_negative_sdc) $(HANDOFF_DIR)/bxa_lane/bxa_lane.crossings.sdc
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
	@mkdir -p $(handoff_negative)/unreferenced/bxa_lane.func.slow $(handoff_negative)/helper/bxa_lane.func.slow
	sed -e '/^set reference(clk_core) /s/ -reference_pin \[get_pins {[^}]*}\]//' $(handoff_negative_sdc) \
	  >$(handoff_negative)/unreferenced/bxa_lane.func.slow.sdc
	@! grep -q "^set reference(clk_core) .*-reference_pin" $(handoff_negative)/unreferenced/bxa_lane.func.slow.sdc || \
	  { echo "handoff-compare-negative: the clk_core reference was not taken out"; exit 1; }
	cp $(HANDOFF_DIR)/bxa_lane/bxa_lane.crossings.sdc $(handoff_negative)/unreferenced/
	cp $(handoff_compare)/bxa_lane.func.slow/signed.tsv $(handoff_negative)/unreferenced/bxa_lane.func.slow/
	$(call handoff_negative_level,unreferenced) 2>&1 | tee $(handoff_negative)/unreferenced/handoff.log
	@if $(call handoff_negative_references,unreferenced) 2>&1 | tee $(handoff_negative)/unreferenced/compare.txt; then \
	  echo "handoff-compare-negative: constraints without the clk_core reference were not caught"; exit 1; fi
	@grep -Eq "FAIL bxa_lane.func.slow: cfg_ack output_max differs by -[0-9]{3,} ps" $(handoff_negative)/unreferenced/compare.txt || \
	  { echo "handoff-compare-negative: the comparison failed, but not on the clk_core budget of cfg_ack"; exit 1; }
	sed -e 's|^set_propagated_clock \[all_clocks\]$$|source /opt/signoff/sdc.tcl\n&|' $(handoff_negative_sdc) \
	  >$(handoff_negative)/helper/bxa_lane.func.slow.sdc
	cp $(HANDOFF_DIR)/bxa_lane/bxa_lane.crossings.sdc $(handoff_negative)/helper/
	cp $(handoff_compare)/bxa_lane.func.slow/signed.tsv $(handoff_negative)/helper/bxa_lane.func.slow/
	@if $(call handoff_negative_level,helper) 2>&1 | tee $(handoff_negative)/helper/handoff.log; then \
	  echo "handoff-compare-negative: constraints that source the sign-off helper were read"; exit 1; fi
	@grep -q "the hand-off constraints source /opt/signoff/sdc.tcl, outside their own folder" \
	  $(handoff_negative)/helper/handoff.log || \
	  { echo "handoff-compare-negative: the session failed, but not on the helper"; exit 1; }
	@if $(call handoff_negative_references,helper) 2>&1 | tee $(handoff_negative)/helper/compare.txt; then \
	  echo "handoff-compare-negative: the reference comparison passed without the hand-off table"; exit 1; fi
	@echo "handoff-compare-negative: the late output, the dropped pin, the lost reference and the helper all failed as they must"

.PHONY: handoff-compare handoff-compare-views handoff-compare-references handoff-compare-negative
