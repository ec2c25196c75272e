# ECO 1 on release 1.1

ECO1 := $(B)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.f tb/*.sh tb/models/*.v model/*.py)) \
  design.json designs/bxa_lane.json

# Patched copy of the frozen RTL, testbench, model and design files. The design files name
# the copy's sources, so that sign-off reads the patched design.
$(ECO1)/src.sum: FORCE
	@tclsh flow/common/stamp.tcl $@ $(ECO1_BASE_FILES) $(ECO1_PATCHES) eco/eco1.mk

$(ECO1_SRC)/design.json: $(ECO1)/src.sum
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/designs
	cp -r rtl tb model design.json $(ECO1_SRC)/
	cp designs/bxa_lane.json $(ECO1_SRC)/designs/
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
