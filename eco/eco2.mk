# ECO 2 on release 1.2

ECO2 := $(B)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES ?= $(sort $(wildcard eco/eco2/*.patch))
ECO2_CASES := $(sort $(wildcard tests/cases/model_*.json tests/cases/eco1/model_*.json \
  tests/cases/eco2/model_*.json))

# Copy of the frozen RTL, testbench, model and design files with ECO 1's patches and then
# ECO 2's applied. The design files name the copy's sources, so that sign-off reads the
# twice-patched design.
$(ECO2)/src.sum: FORCE
	@tclsh flow/common/stamp.tcl $@ $(ECO1_BASE_FILES) $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO2_CASES) \
	  eco/eco2.mk

$(ECO2_SRC)/design.json: $(ECO2)/src.sum
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/designs
	cp -r rtl tb model design.json $(ECO2_SRC)/
	cp designs/bxa_lane.json $(ECO2_SRC)/designs/
	mkdir -p $(ECO2_SRC)/tests/cases && cp $(ECO2_CASES) $(ECO2_SRC)/tests/cases/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed -i -e 's,"\(rtl\|tb\|model\)/,"$(ECO2_SRC)/\1/,g' -e 's,"tb","$(ECO2_SRC)/tb",g' \
	   $(ECO2_SRC)/design.json $(ECO2_SRC)/designs/bxa_lane.json
	sed -i -e 's,^\(rtl\|tb\)/,$(ECO2_SRC)/\1/,' -e 's,^+incdir+tb$$,+incdir+$(ECO2_SRC)/tb,' $(ECO2_SRC)/tb/bench.f

eco2-src: $(ECO2_SRC)/design.json
.PHONY: eco2-src

# Synthesis of the patched RTL, by the released script
define eco2_synth
$(B)/$(1)_eco2/synth.sum: $(ECO2_SRC)/design.json FORCE
	@tclsh flow/common/stamp.tcl $$@ $$$$(tclsh flow/common/design_files.tcl $(ECO2_SRC)/$(2)) \
	  constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk flow/common/cells.tcl

$(B)/$(1)_eco2/synth/netlist.v: $(B)/$(1)_eco2/synth.sum
	@mkdir -p $$(@D)
	$$(SYNTH) $(1) $$(@D) $$(THREADS) $$$$(tclsh flow/common/design_files.tcl $(ECO2_SRC)/$(2)) \
	  2>&1 | tee $$(@D)/synth.log

synth-$(1)_eco2: $(B)/$(1)_eco2/synth/netlist.v
.PHONY: synth-$(1)_eco2
endef
$(eval $(call eco2_synth,bxa_lane,designs/bxa_lane.json))
$(eval $(call eco2_synth,bxa_top,design.json))

# Partition ECO on its release 1.2 routed layout, which ECO 1 wrote, and its views

eco2_lane_views := $(B)/bxa_lane_eco2/abstract
eco2_lane_view_files := $(eco2_lane_views)/bxa_lane.lef \
  $(foreach corner,slow typ fast,$(eco2_lane_views)/bxa_lane_$(corner).lib) \
  $(foreach corner,slow fast,$(eco2_lane_views)/bxa_lane_shift_$(corner).lib)

# The partition's edit from the patched netlist against ECO 1's routed netlist, then the layout
# stage on ECO 1's routed and filled layout. New cells and nets take the prefix eco2_, because
# ECO 1's own cells already carry eco1_ in the start layout.
define eco2_layout
$(B)/$(1)_eco2/patch.sum: $(B)/$(1)_eco2/synth/netlist.v $(B)/$(1)_eco1/final/final.v  FORCE
	@tclsh flow/common/stamp.tcl $$@ $(B)/$(1)_eco2/synth/netlist.v $(B)/$(1)_eco1/final/final.v \
	  flow/common/eco2_patch.py flow/common/cells.tcl  eco/eco2.mk

$(B)/$(1)_eco2/eco2/edit.tcl: $(B)/$(1)_eco2/patch.sum 
	@mkdir -p $$(@D)
	python3 flow/common/eco2_patch.py --liberty $(ECO1_LIBERTY)  --prefix eco2_ \
	  --patched $(B)/$(1)_eco2/synth/netlist.v --layout $(B)/$(1)_eco1/final/final.v --twins "$$(ECO1_TWINS)" \
	  --ignore-ports 'scan_out*' --edit $$@ --report $$(@D)/cones.rpt 2>&1 | tee $$(@D)/patch.log

$(B)/$(1)_eco2/eco2.sum: $(B)/$(1)_eco2/eco2/edit.tcl $(B)/$(1)_eco1/final/final.def  FORCE
	@tclsh flow/common/stamp.tcl $$@ $(B)/$(1)_eco2/eco2/edit.tcl $(B)/$(1)_eco1/final/final.def \
	  flow/$(1)/eco2.tcl flow/common/eco2.tcl flow/$(1)/setup.tcl flow/common/open.tcl flow/common/cells.tcl \
	  $(wildcard constraints/$(1).*.sdc) tools/tools.mk 

$(B)/$(1)_eco2/final/final.def $(B)/$(1)_eco2/final/final.v $(B)/$(1)_eco2/final/final.spef &: $(B)/$(1)_eco2/eco2.sum
	@mkdir -p $(B)/$(1)_eco2/final $(B)/$(1)_eco2/eco2
	LEVEL=$(1) STAGE=eco2 STAGE_INPUT=$(B)/$(1)_eco1/final/final.def STAGE_DIR=$(B)/$(1)_eco2/final \
	  ECO_EDIT=$(B)/$(1)_eco2/eco2/edit.tcl ECO_REPORT_DIR=$(B)/$(1)_eco2/eco2 ECO_LANE_VIEWS=$(eco2_lane_views) \
	  $$(PNR) flow/$(1)/eco2.tcl 2>&1 | tee $(B)/$(1)_eco2/eco2/eco2.log

eco2-layout-$(1): $(B)/$(1)_eco2/final/final.def
.PHONY: eco2-layout-$(1)
endef
$(eval $(call eco2_layout,bxa_lane))

# The top is laid out again from the patched RTL by the released stages, with the ECO 2
# partition's views. An ECO on release 1.2's top placed 1,800 new cells between the event
# SRAMs and the partitions and could not route the corridor's mouth (run 033).
define eco2_top_stage
$(B)/bxa_top_eco2/$(1).sum: $(B)/bxa_top_eco2/$(eco2_input_$(1)) $(eco2_lane_view_files) FORCE
	@tclsh flow/common/stamp.tcl $$@ $(B)/bxa_top_eco2/$(eco2_input_$(1)) $(or $(eco2_script_$(1)),$(call script,bxa_top,$(1))) \
	  $(subst $(B)/bxa_top/,$(B)/bxa_top_eco2/,$(call extra_$(1),bxa_top)) flow/bxa_top/setup.tcl \
	  flow/common/open.tcl flow/common/cells.tcl $(wildcard constraints/bxa_top.*.sdc) tools/tools.mk \
	  flow/bxa_top/eco2_settings.tcl $(eco2_lane_view_files)

$(B)/bxa_top_eco2/$(1)/$(or $(output_$(1)),$(1).def): $(B)/bxa_top_eco2/$(1).sum
	@mkdir -p $$(@D)
	LEVEL=bxa_top STAGE=$(1) STAGE_INPUT=$(B)/bxa_top_eco2/$(eco2_input_$(1)) STAGE_DIR=$$(@D) \
	  PARTITION_VIEWS=$(eco2_lane_views) LEVEL_SETTINGS=flow/bxa_top/eco2_settings.tcl \
	  $$(PNR) $(or $(eco2_script_$(1)),$(call script,bxa_top,$(1))) 2>&1 | tee $$(@D)/$(1).log
endef
$(foreach stage,$(PNR_STAGES),$(eval eco2_input_$(stage) := $(input_$(stage))))

# The top's finishing edits on the routed layout, between the timing repair and the fill: local
# tie cells in place of the buffered tie nets, and input hold in shift against the block's
# reference (flow/bxa_top/eco2_finish.tcl)
eco2_input_finish := eco/eco.def
eco2_input_final := finish/finish.def
eco2_script_finish := flow/bxa_top/eco2_finish.tcl
$(foreach stage,$(PNR_STAGES) finish,$(eval $(call eco2_top_stage,$(stage))))

$(B)/bxa_top_eco2/final/final.v $(B)/bxa_top_eco2/final/final.spef: $(B)/bxa_top_eco2/final/final.def
	@test -f $@

eco2-layout-bxa_top: $(B)/bxa_top_eco2/place_timing/timing.rpt $(B)/bxa_top_eco2/final/final.def
.PHONY: eco2-layout-bxa_top

# Partition views of the ECO 2 lane, by the released view script, one corner and mode a session
$(eco2_lane_views)/views.sum: $(B)/bxa_lane_eco2/final/final.def FORCE
	@tclsh flow/common/stamp.tcl $@ $(B)/bxa_lane_eco2/final/final.def flow/bxa_lane/abstract.tcl \
	  flow/bxa_lane/setup.tcl flow/common/cells.tcl $(wildcard constraints/bxa_lane.*.sdc) tools/tools.mk

$(eco2_lane_views)/bxa_lane.lef $(eco2_lane_views)/bxa_lane_slow.lib &: $(eco2_lane_views)/views.sum
	@mkdir -p $(@D)
	CORNER=slow VIEW_INPUT=$(B)/bxa_lane_eco2/final/final.def VIEW_DIR=$(@D) \
	  $(PNR) flow/bxa_lane/abstract.tcl 2>&1 | tee $(@D)/abstract_slow.log

$(eco2_lane_views)/bxa_lane_typ.lib $(eco2_lane_views)/bxa_lane_fast.lib: $(eco2_lane_views)/bxa_lane_%.lib: $(eco2_lane_views)/views.sum
	@mkdir -p $(@D)
	CORNER=$* VIEW_INPUT=$(B)/bxa_lane_eco2/final/final.def VIEW_DIR=$(@D) \
	  $(PNR) flow/bxa_lane/abstract.tcl 2>&1 | tee $(@D)/abstract_$*.log

$(eco2_lane_views)/bxa_lane_shift_slow.lib $(eco2_lane_views)/bxa_lane_shift_fast.lib: $(eco2_lane_views)/bxa_lane_shift_%.lib: $(eco2_lane_views)/views.sum
	@mkdir -p $(@D)
	MODE=shift CORNER=$* VIEW_INPUT=$(B)/bxa_lane_eco2/final/final.def VIEW_DIR=$(@D) \
	  $(PNR) flow/bxa_lane/abstract.tcl 2>&1 | tee $(@D)/abstract_shift_$*.log

# The partition's pins and outline must stay those of release 1.1
$(eco2_lane_views)/lef.check: $(eco2_lane_views)/bxa_lane.lef $(B)/bxa_lane/abstract/bxa_lane.lef
	cmp $^ && touch $@

abstract-bxa_lane_eco2: $(eco2_lane_view_files) $(eco2_lane_views)/lef.check
.PHONY: abstract-bxa_lane_eco2

# GDS of each ECO 2 level, by the released merge script
$(B)/bxa_lane_eco2/final/final.gds: $(B)/bxa_lane_eco2/final/final.def flow/common/gds.py
	GDS_DEF=$< GDS_OUT=$@ GDS_DESIGN=bxa_lane GDS_LEF="" GDS_IN="" \
	  klayout -zz -r flow/common/gds.py 2>&1 | tee $(@D)/gds.log

$(B)/bxa_top_eco2/final/final.gds: $(B)/bxa_top_eco2/final/final.def flow/common/gds.py \
  $(B)/bxa_lane_eco2/final/final.gds $(eco2_lane_views)/bxa_lane.lef
	GDS_DEF=$< GDS_OUT=$@ GDS_DESIGN=bxa_top GDS_LEF="$(eco2_lane_views)/bxa_lane.lef" \
	  GDS_IN="$(B)/bxa_lane_eco2/final/final.gds" klayout -zz -r flow/common/gds.py 2>&1 | tee $(@D)/gds.log

eco2-bxa_lane: $(B)/bxa_lane_eco2/final/final.gds abstract-bxa_lane_eco2
eco2-bxa_top: $(B)/bxa_top_eco2/final/final.gds
.PHONY: eco2-bxa_lane eco2-bxa_top
