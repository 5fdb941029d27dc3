# the project's own checks on the clock tree, hold repair and the routed database

CHECK_DB ?= $(BUILD)/9_final.odb
CHECK_SPEF_slow ?= $(BUILD)/9_final_slow.spef
CHECK_SPEF_fast ?= $(BUILD)/9_final_fast.spef
CHECK_MODE ?= func
CHECK_CLOCK_CORNERS ?= slow
CHECK_HOLD_CORNERS ?= slow fast
CHECK_THREADS ?= 4
CHECK_OUT ?= $(BUILD)/checks

# a database with a clock tree, for the tests of the checks themselves
CHECK_TEST_DB ?= $(BUILD)/6_cts.odb

CHECK_ENV = env THREADS=$(CHECK_THREADS) ODB=$(CHECK_DB) MODE=$(CHECK_MODE)

.PHONY: signoff-checks check-clock check-hold-endpoints check-routed power-sources ir-estimate \
  test-signoff-checks test-check-clock test-check-routed test-check-hold-endpoints

signoff-checks: check-clock check-hold-endpoints check-routed ir-estimate

# Each check's log must end in its own verdict lines, so a run that stops early fails even when
# the tool's exit status does not show it.
define run_check
	@mkdir -p $(CHECK_OUT)
	@$(2) > $(CHECK_OUT)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(CHECK_OUT)/$(1).log; \
	  grep -Eq '^$(3)' $(CHECK_OUT)/$(1).log || { tail -20 $(CHECK_OUT)/$(1).log; echo "$(1) did not finish"; exit 1; }; \
	  exit $$status
endef

# one corner a session; an empty CHECK_SPEF_<corner> estimates parasitics from placement
check-clock: $(addprefix check-clock-,$(CHECK_CLOCK_CORNERS))

check-clock-%:
	$(call run_check,clock_$*,$(CHECK_ENV) CORNER=$* SPEF=$(CHECK_SPEF_$*) $(OPENROAD) -no_init -exit scripts/check_clock.tcl,clock checks at)

check-hold-endpoints: $(addprefix check-hold-endpoints-,$(CHECK_HOLD_CORNERS))

check-hold-endpoints-%:
	$(call run_check,hold_$*,$(CHECK_ENV) CORNER=$* SPEF=$(CHECK_SPEF_$*) $(OPENROAD) -no_init -exit scripts/check_hold.tcl,(PASS|FAIL) hold_near_zero)

check-routed:
	$(call run_check,routed,$(OPENROAD) -python scripts/check_routed.py $(CHECK_DB) --hold-limit 0.10 --utilization-limit $(UTILIZATION_MAX),routed checks)

# feed points for sign-off's [power] table and a static drop estimate from them
power-sources:
	$(call run_check,power_sources,$(OPENROAD) -python scripts/power_sources.py $(CHECK_DB) --toml $(CHECK_OUT)/power_sources.toml --vsrc-dir $(CHECK_OUT)/sources,PASS power_sources)

ir-estimate: power-sources
	$(call run_check,ir_estimate,env THREADS=$(CHECK_THREADS) ODB=$(CHECK_DB) VSRC_DIR=$(CHECK_OUT)/sources REPORTS=$(CHECK_OUT) $(OPENROAD) -no_init -exit scripts/ir_estimate.tcl,(PASS|FAIL) ir_drop_VSS)

# every check must fail on its bad input
test-signoff-checks: test-check-clock test-check-routed test-check-hold-endpoints

# expect_fail(log, items): the log must hold a FAIL line for each item
define expect_fail
	@for item in $(2); do \
	  grep -q "^FAIL $$item:" $(CHECK_OUT)/$(1).log || { cat $(CHECK_OUT)/$(1).log | grep -E '^(PASS|FAIL)'; echo "$(1): the check missed the $$item fault"; exit 1; }; \
	done; grep -E '^FAIL ' $(CHECK_OUT)/$(1).log; echo "$(1): the check rejected the bad input, as it must"
endef

test-check-clock: $(CHECK_TEST_DB)
	@mkdir -p $(CHECK_OUT)
	$(OPENROAD) -python tests/cases/bad_clock/make_bad.py $(CHECK_TEST_DB) $(CHECK_OUT)/bad_clock.odb > $(CHECK_OUT)/make_bad_clock.log 2>&1
	@if env THREADS=$(CHECK_THREADS) ODB=$(CHECK_OUT)/bad_clock.odb CORNER=slow SPEF= $(OPENROAD) -no_init -exit scripts/check_clock.tcl \
	  > $(CHECK_OUT)/bad_clock.log 2>&1; then echo "check_clock.tcl passed a bad clock tree"; exit 1; fi
	$(call expect_fail,bad_clock,sram_lead clk_core_skew)
	@if env THREADS=$(CHECK_THREADS) ODB=$(CHECK_OUT)/missing.odb CORNER=slow SPEF= $(OPENROAD) -no_init -exit scripts/check_clock.tcl \
	  > $(CHECK_OUT)/missing_clock.log 2>&1; then echo "check_clock.tcl passed without a database"; exit 1; fi
	$(call expect_fail,missing_clock,inputs)

test-check-routed: $(CHECK_TEST_DB)
	@mkdir -p $(CHECK_OUT)
	$(OPENROAD) -python tests/cases/bad_hold/make_bad.py $(CHECK_TEST_DB) $(CHECK_OUT)/bad_hold.odb > $(CHECK_OUT)/make_bad_hold.log 2>&1
	$(OPENROAD) -python tests/cases/bad_utilization/make_bad.py $(CHECK_TEST_DB) $(CHECK_OUT)/bad_utilization.odb > $(CHECK_OUT)/make_bad_utilization.log 2>&1
	@if $(OPENROAD) -python scripts/check_routed.py $(CHECK_OUT)/bad_hold.odb > $(CHECK_OUT)/bad_hold.log 2>&1; then \
	  echo "check_routed.py passed extra hold cells"; exit 1; fi
	$(call expect_fail,bad_hold,hold_buffer_area)
	@if $(OPENROAD) -python scripts/check_routed.py $(CHECK_OUT)/bad_utilization.odb > $(CHECK_OUT)/bad_utilization.log 2>&1; then \
	  echo "check_routed.py passed a shrunk core"; exit 1; fi
	$(call expect_fail,bad_utilization,utilization)

test-check-hold-endpoints: $(CHECK_TEST_DB)
	@mkdir -p $(CHECK_OUT)
	@if env THREADS=$(CHECK_THREADS) ODB=$(CHECK_TEST_DB) CORNER=fast SPEF= SDC_FUNC=tests/cases/bad_hold_endpoints/unclocked.sdc \
	  $(OPENROAD) -no_init -exit scripts/check_hold.tcl > $(CHECK_OUT)/bad_hold_endpoints.log 2>&1; then \
	  echo "check_hold.tcl passed constraints that time no hold check"; exit 1; fi
	$(call expect_fail,bad_hold_endpoints,hold_near_zero_func_fast)
	@if env THREADS=$(CHECK_THREADS) ODB=$(CHECK_TEST_DB) CORNER=fast SPEF=$(CHECK_OUT)/missing.spef \
	  $(OPENROAD) -no_init -exit scripts/check_hold.tcl > $(CHECK_OUT)/missing_spef.log 2>&1; then \
	  echo "check_hold.tcl passed without its SPEF"; exit 1; fi
	$(call expect_fail,missing_spef,hold_near_zero_func_fast)
	@if env THREADS=$(CHECK_THREADS) ODB=$(CHECK_TEST_DB) CORNER=slow SPEF= ECO_TRANSITION=0.05 \
	  $(OPENROAD) -no_init -exit scripts/check_hold.tcl > $(CHECK_OUT)/bad_eco_transition.log 2>&1; then \
	  echo "check_hold.tcl passed an ECO estimate far over its budget"; exit 1; fi
	$(call expect_fail,bad_eco_transition,hold_near_zero_func_slow)
