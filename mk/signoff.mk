# whole sign-off
# Every level is built from its RTL to GDS, the top on the routed slice's views, and the release 1.1 ECO
# on the routed top. The signoff command then runs on the slice, the base top and the ECO level, and the
# project's own target scripts on the ECO's top. Every step runs even after a failure, so that one run
# lists all misses, and the target fails if any step did.
SIGNOFF_DIR := $(BUILD)/signoff
FINAL_SLICE_NETLIST = $(BUILD)/rob_slice/6_final.v
FINAL_TOP_NETLIST = $(BUILD)/rob_top_eco/6_final.v

# Steps run in waves, and the steps of one wave side by side: the slice's signoff run and scan shift go on
# while the top is built, the base top's signoff run while the ECO is made, and the target scripts while
# the ECO level's signoff runs. A level's run starts only once the slice's run has ended, for its level check.
SIGNOFF_STEPS := \
	build-slice:gds-rob_slice -- \
	abstract:abstract-rob_slice -- \
	build-top:gds-rob_top \
	signoff-slice:signoff-run-rob_slice \
	scan-slice:scan-shift-rob_slice -- \
	eco:eco-rob_top \
	signoff-top:signoff-run-rob_top -- \
	signoff-eco:signoff-run-rob_top_eco \
	floorplan-eco:check-floorplan-eco \
	cell-report:cell-report-final \
	flat-timing:flat-timing \
	clock-skew:clock-skew \
	idle-power:idle-power \
	scan-top:scan-shift-rob_top \
	reset-xcheck:reset-xcheck -- \
	ir-sum:ir-sum

SIGNOFF_VARS = SLICE_STAGE=6_final TARGET_STAGE=6_final TARGET_TOP_BUILD=$(BUILD)/rob_top_eco \
	SLICE_NETLIST=$(FINAL_SLICE_NETLIST) TOP_NETLIST=$(FINAL_TOP_NETLIST) \
	RESET_NETLISTS="$(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST)" IR_TOP_REPORT=$(SIGNOFF_DIR)/rob_top_eco/report.json

.PHONY: signoff signoff-run-% check-floorplan-final-% check-floorplan-eco

signoff:
	@mkdir -p $(SIGNOFF_DIR)/logs $(SIGNOFF_DIR)/steps
	@summary=$(SIGNOFF_DIR)/summary.txt; : > $$summary; rm -f $(SIGNOFF_DIR)/steps/*; begin=$$(date +%s); \
	for step in $(SIGNOFF_STEPS) --; do \
	    if [ "$$step" = "--" ]; then wait; cat $(SIGNOFF_DIR)/steps/* 2>/dev/null | tee -a $$summary; \
	        rm -f $(SIGNOFF_DIR)/steps/*; continue; fi; \
	    name=$${step%%:*}; target=$${step#*:}; log=$(SIGNOFF_DIR)/logs/$$name.log; \
	    echo "signoff step $$name: make $$target, log in $$log"; \
	    ( start=$$(date +%s); \
	      if $(MAKE) --no-print-directory $(SIGNOFF_VARS) $$target > $$log 2>&1; then result=pass; \
	      else result=FAIL; tail -n 20 $$log; fi; \
	      printf '%-14s %-5s %6d s  %s\n' $$name $$result $$(( $$(date +%s) - start )) $$target \
	          > $(SIGNOFF_DIR)/steps/$$name ) & \
	done; \
	printf 'whole run %d s\n' $$(( $$(date +%s) - begin )) | tee -a $$summary; \
	grep -h '^SIGNOFF' $(SIGNOFF_DIR)/logs/signoff-*.log | sed 's/^/verdict: /' | tee -a $$summary; \
	! grep -q ' FAIL ' $$summary

# the floorplan check on a level's final database, fences included
check-floorplan-final-%: $(BUILD)/%/6_final.odb
	$(CHECK_ENV) CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/$*/reports/6_final_floorplan.rpt 2>&1 \
	    || { cat $(BUILD)/$*/reports/6_final_floorplan.rpt; exit 1; }
	@grep -E '^(ok|FAIL|check_floorplan)' $(BUILD)/$*/reports/6_final_floorplan.rpt

# the same check on the ECO's top, with the top's settings
check-floorplan-eco: $(BUILD)/rob_top_eco/6_final.odb
	@mkdir -p $(BUILD)/rob_top_eco/reports
	DESIGN=rob_top BUILD_DIR=$(BUILD)/rob_top_eco CELLLIST_DIR=$(CELLLIST) SDC_FUNC=constraints/rob_top_func.sdc \
	    CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/rob_top_eco/reports/6_final_floorplan.rpt 2>&1 \
	    || { cat $(BUILD)/rob_top_eco/reports/6_final_floorplan.rpt; exit 1; }
	@grep -E '^(ok|FAIL|check_floorplan)' $(BUILD)/rob_top_eco/reports/6_final_floorplan.rpt

# one level's whole signoff run, in the folder that ir-sum reads
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures, and
# SIGNOFF_FLAGS=--release applies the release bars, as for a release.
SIGNOFF_FLAGS ?=

signoff-run-%: eco-sources
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) $(SIGNOFF_DEFINES_$*) --out $(SIGNOFF_DIR)/$* > $(SIGNOFF_DIR)/$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|OPEN|SIGNOFF|figures|note)' $(SIGNOFF_DIR)/$*.log; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR)/$*.log || exit 1; exit $$status
