# ECO 1 on release 1.1

ECO1 := $(B)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_CASES := $(sort $(wildcard tests/cases/model_*.json tests/cases/eco1/model_*.json))
ECO1_BASE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.f tb/*.sh tb/models/*.v model/*.py)) \
  design.json designs/bxa_lane.json

# Patched copy of the frozen RTL, testbench, model and design files. The design files name
# the copy's sources, so that sign-off reads the patched design.
$(ECO1)/src.sum: FORCE
	@tclsh flow/common/stamp.tcl $@ $(ECO1_BASE_FILES) $(ECO1_PATCHES) $(ECO1_CASES) eco/eco1.mk

$(ECO1_SRC)/design.json: $(ECO1)/src.sum
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/designs
	cp -r rtl tb model design.json $(ECO1_SRC)/
	cp designs/bxa_lane.json $(ECO1_SRC)/designs/
	mkdir -p $(ECO1_SRC)/tests/cases && cp $(ECO1_CASES) $(ECO1_SRC)/tests/cases/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed -i -e 's,"\(rtl\|tb\|model\)/,"$(ECO1_SRC)/\1/,g' -e 's,"tb","$(ECO1_SRC)/tb",g' \
	   $(ECO1_SRC)/design.json $(ECO1_SRC)/designs/bxa_lane.json
	sed -i -e 's,^\(rtl\|tb\)/,$(ECO1_SRC)/\1/,' -e 's,^+incdir+tb$$,+incdir+$(ECO1_SRC)/tb,' $(ECO1_SRC)/tb/bench.f

eco1-src: $(ECO1_SRC)/design.json
.PHONY: eco1-src

# Synthesis of the patched RTL, by the released script
define eco1_synth
$(B)/$(1)_eco1/synth.sum: $(ECO1_SRC)/design.json FORCE
	@tclsh flow/common/stamp.tcl $$@ $$$$(tclsh flow/common/design_files.tcl $(ECO1_SRC)/$(2)) \
	  constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk flow/common/cells.tcl

$(B)/$(1)_eco1/synth/netlist.v: $(B)/$(1)_eco1/synth.sum
	@mkdir -p $$(@D)
	$$(SYNTH) $(1) $$(@D) $$(THREADS) $$$$(tclsh flow/common/design_files.tcl $(ECO1_SRC)/$(2)) \
	  2>&1 | tee $$(@D)/synth.log

synth-$(1)_eco1: $(B)/$(1)_eco1/synth/netlist.v
.PHONY: synth-$(1)_eco1
endef
$(eval $(call eco1_synth,bxa_lane,designs/bxa_lane.json))
$(eval $(call eco1_synth,bxa_top,design.json))

# Layout ECO of each level on its release routed layout

ECO1_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
ECO1_LIBERTY = $(ECO1_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(ECO1_VIEWS)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(ECO1_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
ECO1_TWINS = $(shell tclsh <<< 'source flow/common/cells.tcl; puts $$scan_twins')
eco1_lane_views := $(B)/bxa_lane_eco1/abstract
eco1_lane_view_files := $(eco1_lane_views)/bxa_lane.lef \
  $(foreach corner,slow typ fast,$(eco1_lane_views)/bxa_lane_$(corner).lib) \
  $(foreach corner,slow fast,$(eco1_lane_views)/bxa_lane_shift_$(corner).lib)

# Extra inputs of each level: the top reads the ECO'd partition's views and Liberty
eco1_extra_bxa_lane :=
eco1_extra_bxa_top := $(eco1_lane_view_files)
eco1_liberty_bxa_lane :=
eco1_liberty_bxa_top := $(eco1_lane_views)/bxa_lane_slow.lib

# Edit from the patched netlist, then the layout stage on the release's routed and filled layout
define eco1_layout
$(B)/$(1)_eco1/patch.sum: $(B)/$(1)_eco1/synth/netlist.v $(B)/$(1)/final/final.v $(eco1_liberty_$(1)) FORCE
	@tclsh flow/common/stamp.tcl $$@ $(B)/$(1)_eco1/synth/netlist.v $(B)/$(1)/final/final.v \
	  flow/common/eco1_patch.py flow/common/cells.tcl $(eco1_liberty_$(1)) eco/eco1.mk

$(B)/$(1)_eco1/eco1/edit.tcl: $(B)/$(1)_eco1/patch.sum $(eco1_liberty_$(1))
	@mkdir -p $$(@D)
	python3 flow/common/eco1_patch.py --liberty $(ECO1_LIBERTY) $(eco1_liberty_$(1)) \
	  --patched $(B)/$(1)_eco1/synth/netlist.v --layout $(B)/$(1)/final/final.v --twins "$$(ECO1_TWINS)" \
	  --ignore-ports 'scan_out*' --edit $$@ --report $$(@D)/cones.rpt 2>&1 | tee $$(@D)/patch.log

$(B)/$(1)_eco1/eco1.sum: $(B)/$(1)_eco1/eco1/edit.tcl $(B)/$(1)/final/final.def $(eco1_extra_$(1)) FORCE
	@tclsh flow/common/stamp.tcl $$@ $(B)/$(1)_eco1/eco1/edit.tcl $(B)/$(1)/final/final.def \
	  flow/$(1)/eco1.tcl flow/common/eco1.tcl flow/$(1)/setup.tcl flow/common/open.tcl flow/common/cells.tcl \
	  $(wildcard constraints/$(1).*.sdc) tools/tools.mk $(eco1_extra_$(1))

$(B)/$(1)_eco1/final/final.def $(B)/$(1)_eco1/final/final.v $(B)/$(1)_eco1/final/final.spef &: $(B)/$(1)_eco1/eco1.sum
	@mkdir -p $(B)/$(1)_eco1/final $(B)/$(1)_eco1/eco1
	LEVEL=$(1) STAGE=eco1 STAGE_INPUT=$(B)/$(1)/final/final.def STAGE_DIR=$(B)/$(1)_eco1/final \
	  ECO_EDIT=$(B)/$(1)_eco1/eco1/edit.tcl ECO_REPORT_DIR=$(B)/$(1)_eco1/eco1 ECO_LANE_VIEWS=$(eco1_lane_views) \
	  $$(PNR) flow/$(1)/eco1.tcl 2>&1 | tee $(B)/$(1)_eco1/eco1/eco1.log

eco1-layout-$(1): $(B)/$(1)_eco1/final/final.def
.PHONY: eco1-layout-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call eco1_layout,$(level))))

# Partition views of the ECO'd lane, by the released view script, one corner and mode a session
$(eco1_lane_views)/views.sum: $(B)/bxa_lane_eco1/final/final.def FORCE
	@tclsh flow/common/stamp.tcl $@ $(B)/bxa_lane_eco1/final/final.def flow/bxa_lane/abstract.tcl \
	  flow/bxa_lane/setup.tcl flow/common/cells.tcl $(wildcard constraints/bxa_lane.*.sdc) tools/tools.mk

$(eco1_lane_views)/bxa_lane.lef $(eco1_lane_views)/bxa_lane_slow.lib &: $(eco1_lane_views)/views.sum
	@mkdir -p $(@D)
	CORNER=slow VIEW_INPUT=$(B)/bxa_lane_eco1/final/final.def VIEW_DIR=$(@D) \
	  $(PNR) flow/bxa_lane/abstract.tcl 2>&1 | tee $(@D)/abstract_slow.log

$(eco1_lane_views)/bxa_lane_typ.lib $(eco1_lane_views)/bxa_lane_fast.lib: $(eco1_lane_views)/bxa_lane_%.lib: $(eco1_lane_views)/views.sum
	@mkdir -p $(@D)
	CORNER=$* VIEW_INPUT=$(B)/bxa_lane_eco1/final/final.def VIEW_DIR=$(@D) \
	  $(PNR) flow/bxa_lane/abstract.tcl 2>&1 | tee $(@D)/abstract_$*.log

$(eco1_lane_views)/bxa_lane_shift_slow.lib $(eco1_lane_views)/bxa_lane_shift_fast.lib: $(eco1_lane_views)/bxa_lane_shift_%.lib: $(eco1_lane_views)/views.sum
	@mkdir -p $(@D)
	MODE=shift CORNER=$* VIEW_INPUT=$(B)/bxa_lane_eco1/final/final.def VIEW_DIR=$(@D) \
	  $(PNR) flow/bxa_lane/abstract.tcl 2>&1 | tee $(@D)/abstract_shift_$*.log

# The partition's pins and outline must stay those of release 1.1
$(eco1_lane_views)/lef.check: $(eco1_lane_views)/bxa_lane.lef $(B)/bxa_lane/abstract/bxa_lane.lef
	cmp $^ && touch $@

abstract-bxa_lane_eco1: $(eco1_lane_view_files) $(eco1_lane_views)/lef.check
.PHONY: abstract-bxa_lane_eco1

# GDS of each ECO'd level, by the released merge script
$(B)/bxa_lane_eco1/final/final.gds: $(B)/bxa_lane_eco1/final/final.def flow/common/gds.py
	GDS_DEF=$< GDS_OUT=$@ GDS_DESIGN=bxa_lane GDS_LEF="" GDS_IN="" \
	  klayout -zz -r flow/common/gds.py 2>&1 | tee $(@D)/gds.log

$(B)/bxa_top_eco1/final/final.gds: $(B)/bxa_top_eco1/final/final.def flow/common/gds.py \
  $(B)/bxa_lane_eco1/final/final.gds $(eco1_lane_views)/bxa_lane.lef
	GDS_DEF=$< GDS_OUT=$@ GDS_DESIGN=bxa_top GDS_LEF="$(eco1_lane_views)/bxa_lane.lef" \
	  GDS_IN="$(B)/bxa_lane_eco1/final/final.gds" klayout -zz -r flow/common/gds.py 2>&1 | tee $(@D)/gds.log

eco1-bxa_lane: $(B)/bxa_lane_eco1/final/final.gds abstract-bxa_lane_eco1
eco1-bxa_top: $(B)/bxa_top_eco1/final/final.gds
.PHONY: eco1-bxa_lane eco1-bxa_top
