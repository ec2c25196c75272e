# Equivalence of each level's last netlist with the RTL

EQUIV_THREADS ?= 4
EQUIV_DIR ?= $(B)/equiv
EQUIV_NETLIST_bxa_lane ?= $(B)/bxa_lane/final/final.v
EQUIV_NETLIST_bxa_top ?= $(B)/bxa_top/final/final.v

# Clocks of each level
equiv_clocks_bxa_lane := clk_core rx_clk scan_clk
equiv_clocks_bxa_top := clk_core rx0_clk rx1_clk rx2_clk rx3_clk scan_clk

# Each record FIFO of the top holds 1 + 4 * BANKS words, and the RTL reads x where the
# read index passes the last word. The index never gets there after reset, but the proof
# needs the top to let an x of the RTL take any value. The partition keeps the strict rule.
equiv_golden_x_bxa_lane := free
equiv_golden_x_bxa_top := dont_care

# The partition is a box at the top, compared at its pins like the SRAMs
equiv_boxes_bxa_top := bxa_lane

define equiv_rules
equiv-$(1): $$(EQUIV_NETLIST_$(1))
	EQUIV_CLOCKS="$(equiv_clocks_$(1))" EQUIV_GOLDEN_X=$(equiv_golden_x_$(1)) \
	  EQUIV_BOXES="$(equiv_boxes_$(1))" \
	  bash tools/equiv/eqcheck.sh $(1) $$< $(EQUIV_DIR)/$(1) $(EQUIV_THREADS) $$($(1)_RTL)

.PHONY: equiv-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

equiv: $(addprefix equiv-,$(LEVELS))
.PHONY: equiv

# ECO 1 netlists against the patched RTL, with each level's own settings
EQUIV_NETLIST_bxa_lane_eco1 ?= $(B)/bxa_lane_eco1/final/final.v
EQUIV_NETLIST_bxa_top_eco1 ?= $(B)/bxa_top_eco1/final/final.v
equiv_design_bxa_lane := designs/bxa_lane.json
equiv_design_bxa_top := design.json

define equiv_eco1_rules
equiv-$(1)_eco1: $$(EQUIV_NETLIST_$(1)_eco1) $(B)/eco1/src/design.json
	EQUIV_CLOCKS="$(equiv_clocks_$(1))" EQUIV_GOLDEN_X=$(equiv_golden_x_$(1)) \
	  EQUIV_BOXES="$(equiv_boxes_$(1))" \
	  bash tools/equiv/eqcheck.sh $(1) $$< $(EQUIV_DIR)/$(1)_eco1 $(EQUIV_THREADS) \
	  $$$$(tclsh flow/common/design_files.tcl $(B)/eco1/src/$(equiv_design_$(1)))

.PHONY: equiv-$(1)_eco1
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_eco1_rules,$(level))))

# ECO 2 netlists against the twice-patched RTL, with each level's own settings
EQUIV_NETLIST_bxa_lane_eco2 ?= $(B)/bxa_lane_eco2/final/final.v
EQUIV_NETLIST_bxa_top_eco2 ?= $(B)/bxa_top_eco2/final/final.v

define equiv_eco2_rules
equiv-$(1)_eco2: $$(EQUIV_NETLIST_$(1)_eco2) $(B)/eco2/src/design.json
	EQUIV_CLOCKS="$(equiv_clocks_$(1))" EQUIV_GOLDEN_X=$(equiv_golden_x_$(1)) \
	  EQUIV_BOXES="$(equiv_boxes_$(1))" \
	  bash tools/equiv/eqcheck.sh $(1) $$< $(EQUIV_DIR)/$(1)_eco2 $(EQUIV_THREADS) \
	  $$$$(tclsh flow/common/design_files.tcl $(B)/eco2/src/$(equiv_design_$(1)))

.PHONY: equiv-$(1)_eco2
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_eco2_rules,$(level))))

# ECO 3 netlists against the RTL with ECO 3's patch, with each level's own settings
EQUIV_NETLIST_bxa_lane_eco3 ?= $(B)/bxa_lane_eco3/final/final.v
EQUIV_NETLIST_bxa_top_eco3 ?= $(B)/bxa_top_eco3/final/final.v

define equiv_eco3_rules
equiv-$(1)_eco3: $$(EQUIV_NETLIST_$(1)_eco3) $(B)/eco3/src/design.json
	EQUIV_CLOCKS="$(equiv_clocks_$(1))" EQUIV_GOLDEN_X=$(equiv_golden_x_$(1)) \
	  EQUIV_BOXES="$(equiv_boxes_$(1))" \
	  bash tools/equiv/eqcheck.sh $(1) $$< $(EQUIV_DIR)/$(1)_eco3 $(EQUIV_THREADS) \
	  $$$$(tclsh flow/common/design_files.tcl $(B)/eco3/src/$(equiv_design_$(1)))

.PHONY: equiv-$(1)_eco3
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_eco3_rules,$(level))))
