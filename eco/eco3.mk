# ECO 3 on release 1.3

ECO3 := $(B)/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCHES ?= $(sort $(wildcard eco/eco3/*.patch))
ECO3_CASES := $(ECO2_CASES) $(sort $(wildcard tests/cases/eco3/model_*.json))

# Copy of the frozen RTL, testbench, model and design files with the patches of ECO 1, ECO 2
# and ECO 3 applied in turn. The design files name the copy's sources.
$(ECO3)/src.sum: FORCE
	@tclsh flow/common/stamp.tcl $@ $(ECO1_BASE_FILES) $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) \
	  $(ECO3_CASES) eco/eco3.mk

$(ECO3_SRC)/design.json: $(ECO3)/src.sum
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)/designs
	cp -r rtl tb model design.json $(ECO3_SRC)/
	cp designs/bxa_lane.json $(ECO3_SRC)/designs/
	mkdir -p $(ECO3_SRC)/tests/cases && cp $(ECO3_CASES) $(ECO3_SRC)/tests/cases/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES); do \
	  echo "eco3: applying $$patch"; \
	  patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed -i -e 's,"\(rtl\|tb\|model\)/,"$(ECO3_SRC)/\1/,g' -e 's,"tb","$(ECO3_SRC)/tb",g' \
	   $(ECO3_SRC)/design.json $(ECO3_SRC)/designs/bxa_lane.json
	sed -i -e 's,^\(rtl\|tb\)/,$(ECO3_SRC)/\1/,' -e 's,^+incdir+tb$$,+incdir+$(ECO3_SRC)/tb,' $(ECO3_SRC)/tb/bench.f

eco3-src: $(ECO3_SRC)/design.json
.PHONY: eco3-src

# Synthesis of the patched partition, by the released script
$(B)/bxa_lane_eco3/synth.sum: $(ECO3_SRC)/design.json FORCE
	@tclsh flow/common/stamp.tcl $@ $$(tclsh flow/common/design_files.tcl $(ECO3_SRC)/designs/bxa_lane.json) \
	  constraints/bxa_lane.func.sdc tools/synth.tcl tools/tools.mk flow/common/cells.tcl

$(B)/bxa_lane_eco3/synth/netlist.v: $(B)/bxa_lane_eco3/synth.sum
	@mkdir -p $(@D)
	$(SYNTH) bxa_lane $(@D) $(THREADS) $$(tclsh flow/common/design_files.tcl $(ECO3_SRC)/designs/bxa_lane.json) \
	  2>&1 | tee $(@D)/synth.log

synth-bxa_lane_eco3: $(B)/bxa_lane_eco3/synth/netlist.v
.PHONY: synth-bxa_lane_eco3

# The partition is laid out again from the patched RTL by the released stages, keeping the
# signal pins of release 1.1's views (PIN_LEF), so that the top's routes still meet them. A
# functional ECO on release 1.3's partition copied cones whose changes random patterns rarely
# showed and reused layout nets with the old grant rule, which equivalence found (run 036).
eco3_lane_views := $(B)/bxa_lane_eco3/abstract
eco3_lane_view_files := $(eco3_lane_views)/bxa_lane.lef \
  $(foreach corner,slow typ fast,$(eco3_lane_views)/bxa_lane_$(corner).lib) \
  $(foreach corner,slow fast,$(eco3_lane_views)/bxa_lane_shift_$(corner).lib)
eco3_pin_lef := $(B)/bxa_lane/abstract/bxa_lane.lef

define eco3_lane_stage
$(B)/bxa_lane_eco3/$(1).sum: $(B)/bxa_lane_eco3/$(input_$(1)) $(eco3_pin_lef) FORCE
	@tclsh flow/common/stamp.tcl $$@ $(B)/bxa_lane_eco3/$(input_$(1)) $(call script,bxa_lane,$(1)) \
	  $(subst $(B)/bxa_lane/,$(B)/bxa_lane_eco3/,$(call extra_$(1),bxa_lane)) flow/bxa_lane/setup.tcl \
	  flow/common/open.tcl flow/common/cells.tcl $(wildcard constraints/bxa_lane.*.sdc) tools/tools.mk \
	  $(eco3_pin_lef)

$(B)/bxa_lane_eco3/$(1)/$(or $(output_$(1)),$(1).def): $(B)/bxa_lane_eco3/$(1).sum
	@mkdir -p $$(@D)
	LEVEL=bxa_lane STAGE=$(1) STAGE_INPUT=$(B)/bxa_lane_eco3/$(input_$(1)) STAGE_DIR=$$(@D) \
	  PIN_LEF=$(eco3_pin_lef) $$(PNR) $(call script,bxa_lane,$(1)) 2>&1 | tee $$(@D)/$(1).log
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call eco3_lane_stage,$(stage))))

$(B)/bxa_lane_eco3/final/final.v $(B)/bxa_lane_eco3/final/final.spef: $(B)/bxa_lane_eco3/final/final.def
	@test -f $@

eco3-layout-bxa_lane: $(B)/bxa_lane_eco3/place_timing/timing.rpt $(B)/bxa_lane_eco3/final/final.def
.PHONY: eco3-layout-bxa_lane

# Partition views, by the released view script, one corner and mode a session
$(eco3_lane_views)/views.sum: $(B)/bxa_lane_eco3/final/final.def FORCE
	@tclsh flow/common/stamp.tcl $@ $(B)/bxa_lane_eco3/final/final.def flow/bxa_lane/abstract.tcl \
	  flow/bxa_lane/setup.tcl flow/common/cells.tcl $(wildcard constraints/bxa_lane.*.sdc) tools/tools.mk

$(eco3_lane_views)/bxa_lane.lef $(eco3_lane_views)/bxa_lane_slow.lib &: $(eco3_lane_views)/views.sum
	@mkdir -p $(@D)
	CORNER=slow VIEW_INPUT=$(B)/bxa_lane_eco3/final/final.def VIEW_DIR=$(@D) \
	  $(PNR) flow/bxa_lane/abstract.tcl 2>&1 | tee $(@D)/abstract_slow.log

$(eco3_lane_views)/bxa_lane_typ.lib $(eco3_lane_views)/bxa_lane_fast.lib: $(eco3_lane_views)/bxa_lane_%.lib: $(eco3_lane_views)/views.sum
	@mkdir -p $(@D)
	CORNER=$* VIEW_INPUT=$(B)/bxa_lane_eco3/final/final.def VIEW_DIR=$(@D) \
	  $(PNR) flow/bxa_lane/abstract.tcl 2>&1 | tee $(@D)/abstract_$*.log

$(eco3_lane_views)/bxa_lane_shift_slow.lib $(eco3_lane_views)/bxa_lane_shift_fast.lib: $(eco3_lane_views)/bxa_lane_shift_%.lib: $(eco3_lane_views)/views.sum
	@mkdir -p $(@D)
	MODE=shift CORNER=$* VIEW_INPUT=$(B)/bxa_lane_eco3/final/final.def VIEW_DIR=$(@D) \
	  $(PNR) flow/bxa_lane/abstract.tcl 2>&1 | tee $(@D)/abstract_shift_$*.log

# The partition's pins, outline and obstructions must stay those of release 1.1. The antenna
# figures of its pins follow the new routes.
$(eco3_lane_views)/lef.check: $(eco3_lane_views)/bxa_lane.lef $(B)/bxa_lane/abstract/bxa_lane.lef
	grep -v ANTENNA $< > $@.new
	grep -v ANTENNA $(word 2,$^) > $@.old
	cmp $@.new $@.old && touch $@

abstract-bxa_lane_eco3: $(eco3_lane_view_files) $(eco3_lane_views)/lef.check
.PHONY: abstract-bxa_lane_eco3

$(B)/bxa_lane_eco3/final/final.gds: $(B)/bxa_lane_eco3/final/final.def flow/common/gds.py
	GDS_DEF=$< GDS_OUT=$@ GDS_DESIGN=bxa_lane GDS_LEF="" GDS_IN="" \
	  klayout -zz -r flow/common/gds.py 2>&1 | tee $(@D)/gds.log

eco3-bxa_lane: $(B)/bxa_lane_eco3/final/final.gds abstract-bxa_lane_eco3
.PHONY: eco3-bxa_lane


# The top's own RTL is unchanged, and the partition keeps its pins, outline and LEF, so the
# top starts from release 1.3's finished layout and its netlist. A timing repair with the ECO 3
# partition's views gives its final layout.
$(B)/bxa_top_eco3/synth/netlist.v: $(B)/bxa_top_eco2/synth/netlist.v
	@mkdir -p $(@D)
	cp $< $@

$(B)/bxa_top_eco3/finish.sum: $(B)/bxa_top_eco2/final/final.def $(eco3_lane_view_files) FORCE
	@tclsh flow/common/stamp.tcl $@ $(B)/bxa_top_eco2/final/final.def flow/bxa_top/eco3_finish.tcl \
	  flow/bxa_top/setup.tcl flow/bxa_top/eco2_settings.tcl flow/common/open.tcl flow/common/cells.tcl \
	  $(wildcard constraints/bxa_top.*.sdc) tools/tools.mk $(eco3_lane_view_files)

$(B)/bxa_top_eco3/final/final.def $(B)/bxa_top_eco3/final/final.v $(B)/bxa_top_eco3/final/final.spef &: $(B)/bxa_top_eco3/finish.sum
	@mkdir -p $(B)/bxa_top_eco3/final
	LEVEL=bxa_top STAGE=finish STAGE_INPUT=$(B)/bxa_top_eco2/final/final.def STAGE_DIR=$(B)/bxa_top_eco3/final \
	  PARTITION_VIEWS=$(eco3_lane_views) LEVEL_SETTINGS=flow/bxa_top/eco2_settings.tcl \
	  $(PNR) flow/bxa_top/eco3_finish.tcl 2>&1 | tee $(B)/bxa_top_eco3/final/finish.log

$(B)/bxa_top_eco3/final/final.gds: $(B)/bxa_top_eco3/final/final.def flow/common/gds.py \
  $(B)/bxa_lane_eco3/final/final.gds $(eco3_lane_views)/bxa_lane.lef
	GDS_DEF=$< GDS_OUT=$@ GDS_DESIGN=bxa_top GDS_LEF="$(eco3_lane_views)/bxa_lane.lef" \
	  GDS_IN="$(B)/bxa_lane_eco3/final/final.gds" klayout -zz -r flow/common/gds.py 2>&1 | tee $(@D)/gds.log

eco3-bxa_top: $(B)/bxa_top_eco3/synth/netlist.v $(B)/bxa_top_eco3/final/final.v \
  $(B)/bxa_top_eco3/final/final.spef $(B)/bxa_top_eco3/final/final.gds
.PHONY: eco3-bxa_top
