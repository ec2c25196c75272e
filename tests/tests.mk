# Netlist simulations and the latency check

bxa_lane_NETLIST ?= build/bxa_lane/final/final.v
bxa_top_NETLIST ?= build/bxa_top/final/final.v
TESTS_OUT ?= build/tests

test_env = SIM="$(SIM)" SIM_NETLIST="$(SIM_NETLIST)"

# Scan shift through every chain
scan-shift-bxa_lane:
	$(test_env) bash tests/scan/run.sh bxa_lane $(TESTS_OUT)/scan $(bxa_lane_NETLIST)

scan-shift-bxa_top:
	$(test_env) bash tests/scan/run.sh bxa_top $(TESTS_OUT)/scan $(bxa_lane_NETLIST) $(bxa_top_NETLIST)

# Four-state reset
xcheck-bxa_lane:
	$(test_env) bash tests/xcheck/run.sh bxa_lane $(TESTS_OUT)/xcheck $(bxa_lane_NETLIST)

xcheck-bxa_top:
	$(test_env) bash tests/xcheck/run.sh bxa_top $(TESTS_OUT)/xcheck $(bxa_lane_NETLIST) $(bxa_top_NETLIST)

# Pin-to-bank latency over the drift run, on the RTL
latency:
	$(test_env) bash tests/latency/run.sh $(TESTS_OUT)/latency

# Negative cases. Each run inside must fail, so each target passes only when its check
# catches every damaged input.
scan-shift-negative:
	@for case in length stuck cut; do \
	  if $(test_env) bash tests/scan/run.sh bxa_lane $(TESTS_OUT)/scan $(bxa_lane_NETLIST) --negative $$case; then \
	    echo "scan: negative case $$case was not caught"; exit 1; \
	  fi; \
	done
	@if $(test_env) bash tests/scan/run.sh bxa_top $(TESTS_OUT)/scan $(bxa_lane_NETLIST) $(bxa_top_NETLIST) --negative stuck; then \
	  echo "scan: negative case stuck at bxa_top was not caught"; exit 1; \
	fi
	@echo "scan: every negative case failed as it must"

# A negative reset case must make a functional control output unknown
xcheck-negative:
	@mkdir -p $(TESTS_OUT)/xcheck
	@for run in "bxa_lane rst_unknown" "bxa_lane sync_unknown" "bxa_top sync_unknown"; do \
	  set -- $$run; \
	  report=$(TESTS_OUT)/xcheck/negative_$$1_$$2.txt; \
	  $(test_env) bash tests/xcheck/run.sh $$1 $(TESTS_OUT)/xcheck $(bxa_lane_NETLIST) \
	    $$([ $$1 = bxa_top ] && echo $(bxa_top_NETLIST)) --negative $$2 > $$report; \
	  cat $$report; \
	  if ! grep -q "^XCHECK FAIL" $$report || ! grep -q "^xcheck: [a-z0-9_]* unknown in" $$report; then \
	    echo "xcheck: negative case $$2 at $$1 was not caught"; exit 1; \
	  fi; \
	done
	@echo "xcheck: every negative case failed as it must"

latency-negative:
	@for case in tests/cases/latency_over_limit.log tests/cases/latency_no_lines.log; do \
	  if bash tests/latency/run.sh $(TESTS_OUT)/latency --log $$case; then \
	    echo "latency: $$case was not caught"; exit 1; \
	  fi; \
	done
	@echo "latency: every negative case failed as it must"

.PHONY: scan-shift-bxa_lane scan-shift-bxa_top xcheck-bxa_lane xcheck-bxa_top latency
.PHONY: scan-shift-negative xcheck-negative latency-negative
