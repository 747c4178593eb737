# whole sign-off
# Every level is built from its RTL to GDS, the top on the routed slice's views, and then the signoff
# command and the project's own target scripts run on the final data. Every step runs even after a failure,
# so that one run lists all misses, and the target fails if any step did.
SIGNOFF_DIR := $(BUILD)/signoff
FINAL_SLICE_NETLIST = $(BUILD)/rob_slice/6_final.v
FINAL_TOP_NETLIST = $(BUILD)/rob_top/6_final.v

# Steps run in waves, and the steps of one wave side by side: the slice's signoff run and scan shift go on
# while the top is built, and the target scripts while the top's signoff runs.
SIGNOFF_STEPS := \
	build-slice:gds-rob_slice -- \
	abstract:abstract-rob_slice -- \
	build-top:gds-rob_top \
	signoff-slice:signoff-run-rob_slice \
	scan-slice:scan-shift-rob_slice -- \
	signoff-top:signoff-run-rob_top \
	floorplan-top:check-floorplan-final-rob_top \
	cell-report:cell-report-final \
	flat-timing:flat-timing \
	clock-skew:clock-skew \
	idle-power:idle-power \
	scan-top:scan-shift-rob_top \
	reset-xcheck:reset-xcheck -- \
	ir-sum:ir-sum

SIGNOFF_VARS = SLICE_STAGE=6_final TARGET_STAGE=6_final SLICE_NETLIST=$(FINAL_SLICE_NETLIST) \
	TOP_NETLIST=$(FINAL_TOP_NETLIST) RESET_NETLISTS="$(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST)"

.PHONY: signoff signoff-run-% check-floorplan-final-%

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

# one level's whole signoff run, in the folder that ir-sum reads
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures, and
# SIGNOFF_FLAGS=--release applies the release bars, as for a release.
SIGNOFF_FLAGS ?=

signoff-run-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$* > $(SIGNOFF_DIR)/$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|OPEN|SIGNOFF|figures|note)' $(SIGNOFF_DIR)/$*.log; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR)/$*.log || exit 1; exit $$status
