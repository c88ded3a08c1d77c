# Design checks on both levels' final databases, and flat timing across them

# Both run on one core of their own, clear of the back ends.
CHECKS_CPU ?= 14
CHECKS_TIMEOUT ?= 3600
CHECKS_PYTHON := taskset -c $(CHECKS_CPU) openroad -no_init -no_splash -python
FLAT_STA := timeout $(CHECKS_TIMEOUT) taskset -c $(CHECKS_CPU) sta -no_init -no_splash -threads 1 -exit

DESIGN_CHECK_DIR := $(BUILD)/checks
FLAT_DIR := $(BUILD)/flat

# final databases
TILE_FINAL_ODB ?= $(TILE_DIR)/final.odb
TILE_FINAL_NETLIST ?= $(TILE_DIR)/final.v
TILE_FINAL_SPEF ?= $(TILE_ROUTED).spef
TOP_FINAL_ODB ?= $(TOP_DIR)/final.odb
TOP_FINAL_DEF ?= $(TOP_DIR)/final.def
TOP_FINAL_NETLIST ?= $(TOP_DIR)/final.v
TOP_FINAL_SPEF ?= $(TOP_DIR)/final.spef
FINAL_TILE_LEF ?= $(TILE_DIR)/nma_tile.lef

# flat timing
# One sta session for each mode and corner. Every session runs even when an
# earlier one fails, and the summary gathers their lines.
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_ENV = TOP_NETLIST=$(TOP_FINAL_NETLIST) TILE_NETLIST=$(TILE_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF) \
  TILE_SPEF=$(TILE_FINAL_SPEF) MACRO_LIB=$(MACRO_LIB) LIB_DIR=$(LIB_DIR)

flat-timing: | $(RUNTIME_LIBS) $(MACRO_LIB)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  echo "flat-timing: $$mode at $$corner"; \
	  mkdir -p $(FLAT_DIR)/$$session; rm -f $(FLAT_DIR)/$$session/summary.txt; \
	  $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_DIR)/$$session \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/$$session.log 2>&1 || { \
	    result=$$?; status=1; \
	    echo "$$mode $$corner session ended with status $$result, FAIL" >> $(FLAT_DIR)/$$session/summary.txt; }; \
	done; \
	cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt) > $(FLAT_DIR)/summary.txt; \
	grep -E 'FAIL' $(FLAT_DIR)/summary.txt || true; \
	echo "flat-timing: $$(grep -c 'PASS$$' $(FLAT_DIR)/summary.txt) figures pass, $$(grep -c 'FAIL' $(FLAT_DIR)/summary.txt) lines fail"; \
	exit $$status

# design checks
# The floorplan check runs again on the final databases, at its final stage,
# for the outlines, channel, pin sides and macro orientation.
define design_check
	$(2) > $(DESIGN_CHECK_DIR)/$(1).rpt 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) |cannot check' $(DESIGN_CHECK_DIR)/$(1).rpt | sed 's/^/$(1): /' >> $(DESIGN_CHECK_DIR)/checks.rpt || \
	  { echo "$(1): no verdict, FAIL" >> $(DESIGN_CHECK_DIR)/checks.rpt; status=1; };
endef

checks:
	@mkdir -p $(DESIGN_CHECK_DIR)
	@rm -f $(DESIGN_CHECK_DIR)/checks.rpt
	@status=0; \
	$(call design_check,cells_tile,$(CHECKS_PYTHON) scripts/design_checks.py cells --level tile \
	  --odb $(TILE_FINAL_ODB) --write-list $(DESIGN_CHECK_DIR)/tile_cells.tsv) \
	$(call design_check,cells_top,$(CHECKS_PYTHON) scripts/design_checks.py cells --level top \
	  --odb $(TOP_FINAL_ODB) --write-list $(DESIGN_CHECK_DIR)/top_cells.tsv) \
	$(call design_check,keepout,$(CHECKS_PYTHON) scripts/design_checks.py keepout \
	  --def $(TOP_FINAL_DEF) --lef $(FINAL_TILE_LEF) --settings flow/top.mk) \
	$(call design_check,tile_layers,$(CHECKS_PYTHON) scripts/design_checks.py tile-layers \
	  --def $(TOP_FINAL_DEF) --lef $(FINAL_TILE_LEF)) \
	$(call design_check,floorplan_tile,$(CHECKS_PYTHON) scripts/check_floorplan.py --level tile --stage final \
	  --odb $(TILE_FINAL_ODB) $(foreach file,Makefile $(wildcard flow/tile*.mk),--settings $(file))) \
	$(call design_check,floorplan_top,$(CHECKS_PYTHON) scripts/check_floorplan.py --level top --stage final \
	  --odb $(TOP_FINAL_ODB) --settings flow/top.mk) \
	cat $(DESIGN_CHECK_DIR)/checks.rpt; \
	echo "checks: $$(grep -c ' PASS ' $(DESIGN_CHECK_DIR)/checks.rpt) passed, $$(grep -c -E 'FAIL|cannot check' $(DESIGN_CHECK_DIR)/checks.rpt) failed"; \
	exit $$status

# self-test
# Each bad case must fail, and with the line that its check prints for it.
SELFTEST_DIR := $(DESIGN_CHECK_DIR)/selftest
SELFTEST_FLAT_ENV := FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=tests/cases/flat_small.sdc \
  TOP_NETLIST=tests/cases/flat_top_late_tap.v TILE_NETLIST=tests/cases/flat_tile.v \
  TOP_SPEF=tests/cases/flat_top.spef TILE_SPEF=tests/cases/flat_tile.spef MACRO_LIB=$(MACRO_LIB) LIB_DIR=$(LIB_DIR)

define expect_failure
	@status=0; $(2) > $(SELFTEST_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "checks-selftest: $(1) passed, but must fail"; exit 1; fi; \
	grep -E -q '$(3)' $(SELFTEST_DIR)/$(1).log || \
	  { echo "checks-selftest: $(1) failed (status $$status) without '$(3)'"; exit 1; }; \
	echo "checks-selftest: $(1) fails as it must (status $$status): $$(grep -E -m1 '$(3)' $(SELFTEST_DIR)/$(1).log)"
endef

checks-selftest: | $(RUNTIME_LIBS) $(MACRO_LIB)
	@mkdir -p $(SELFTEST_DIR)
	$(call expect_failure,utilization,python3 scripts/design_checks.py cells --level tile \
	  --list tests/cases/tile_cells_crowded.tsv,^FAIL utilization)
	$(call expect_failure,hold_buffers,python3 scripts/design_checks.py cells --level tile \
	  --list tests/cases/tile_cells_hold_heavy.tsv,^FAIL hold buffers)
	$(call expect_failure,slvt_share,python3 scripts/design_checks.py cells --level top \
	  --list tests/cases/top_cells_slvt_heavy.tsv,^FAIL SLVT share)
	$(call expect_failure,missing_database,$(CHECKS_PYTHON) scripts/design_checks.py cells --level tile \
	  --odb $(SELFTEST_DIR)/missing.odb,cannot check: no file)
	$(call expect_failure,keepout,$(CHECKS_PYTHON) scripts/design_checks.py keepout \
	  --def tests/cases/top_keepout_wire.def --lef tests/cases/nma_tile_outline.lef \
	  --settings tests/cases/top_settings.mk,^FAIL keep-out)
	$(call expect_failure,tile_layers,$(CHECKS_PYTHON) scripts/design_checks.py tile-layers \
	  --def tests/cases/top_tile_low_layer.def --lef tests/cases/nma_tile_outline.lef,^FAIL tile layers)
	$(call expect_failure,floorplan,$(CHECKS_PYTHON) scripts/check_floorplan.py --level top --stage final \
	  --def tests/cases/top_pin_north.def --lef tests/cases/nma_tile_outline.lef \
	  --settings tests/cases/top_settings.mk,^FAIL pin side)
	$(call expect_failure,flat_late_tap,$(SELFTEST_FLAT_ENV) FLAT_OUT=$(SELFTEST_DIR)/flat_late_tap \
	  $(FLAT_STA) scripts/flat_timing.tcl,core_clk tap spread .* FAIL)
	$(call expect_failure,flat_station_ahead,$(SELFTEST_FLAT_ENV) FLAT_CORNER=FF FLAT_OUT=$(SELFTEST_DIR)/flat_station_ahead \
	  $(FLAT_STA) scripts/flat_timing.tcl,branch against u_tile_sw port registers .* FAIL)
	$(call expect_failure,flat_tight_budget,$(SELFTEST_FLAT_ENV) FLAT_TILE_CONFIG=tests/cases/tile_budget_tight.toml \
	  FLAT_OUT=$(SELFTEST_DIR)/flat_tight_budget $(FLAT_STA) scripts/flat_timing.tcl,rsp_\* input max budget.* FAIL)
	$(call expect_failure,flat_missing_parasitics,$(SELFTEST_FLAT_ENV) TOP_SPEF=$(SELFTEST_DIR)/missing.spef \
	  FLAT_OUT=$(SELFTEST_DIR)/flat_missing_parasitics $(FLAT_STA) scripts/flat_timing.tcl,top parasitics cannot be computed)
	$(call expect_failure,eco_moved_wire,python3 scripts/eco_route_check.py \
	  --before tests/cases/eco_route_check/before.def --after tests/cases/eco_route_check/after_moved_wire.def \
	  --touched tests/cases/eco_route_check/touched.txt,^eco_route_check: FAIL)
	python3 scripts/eco_route_check.py --before tests/cases/eco_route_check/before.def \
	  --after tests/cases/eco_route_check/after_good.def --touched tests/cases/eco_route_check/touched.txt
	@echo "checks-selftest: every bad case fails"

.PHONY: flat-timing checks checks-selftest
