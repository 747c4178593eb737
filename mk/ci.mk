# continuous integration
# Each signoff run empties its --out folder, so every run has one of its own.
CI_OUT := $(BUILD)/ci
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff ci-signoff-% ci-flow ci-early ci-checks ci-scan check-floorplan-% check-floorplan-fails

ci: ci-signoff ci-flow ci-early ci-checks
	@echo "ci: pass"

ci-signoff: ci-signoff-rob_slice ci-signoff-rob_top ci-signoff-rob_top_eco

# every level reads the patched copy
ci-signoff-rob_slice ci-signoff-rob_top ci-signoff-rob_top_eco: eco-sources

ci-signoff-%:
	@mkdir -p $(CI_OUT)
	signoff run signoff/$*.toml --only $(SIGNOFF_CI_CHECKS) --out $(CI_OUT)/signoff_$* > $(CI_OUT)/signoff_$*.log 2>&1 \
	    || { tail -n 40 $(CI_OUT)/signoff_$*.log; exit 1; }
	@grep -E '^(PASS|FAIL|OPEN|SIGNOFF|figures)' $(CI_OUT)/signoff_$*.log

# the main partition through placement, and the top's netlist
ci-flow: place-rob_slice synth-rob_top check-floorplan-rob_slice

ci-early: ci-flow
	signoff run signoff/rob_slice.toml --early $(BUILD)/rob_slice/3_place.odb --out $(CI_OUT)/early_rob_slice
	signoff run signoff/rob_top.toml --early $(BUILD)/rob_top/1_synth.v --out $(CI_OUT)/early_rob_top

ci-checks: check-cell-report check-cell-report-fails check-floorplan-fails reset-xcheck reset-xcheck-fails ci-scan \
	eco-regs-bench eco-regs-bench-fails eco-shift-bench eco-shift-bench-fails \
	flat-timing-gated-fails flat-eco-gated-fails clock-skew-spread-fails

# chains of the placed slice, and a netlist with broken chains
ci-scan: ci-flow
	$(MAKE) scan-shift-rob_slice scan-shift-fails

# floorplan and scan targets on the placed database
CHECK_ENV = DESIGN=$* BUILD_DIR=$(BUILD)/$* CELLLIST_DIR=$(CELLLIST) SDC_FUNC=constraints/$*_func.sdc

check-floorplan-%: $(BUILD)/%/3_place.odb
	$(CHECK_ENV) CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/$*/reports/3_place_floorplan.rpt 2>&1 \
	    || { cat $(BUILD)/$*/reports/3_place_floorplan.rpt; exit 1; }
	@grep -E '^(ok|FAIL|check_floorplan)' $(BUILD)/$*/reports/3_place_floorplan.rpt

# planted faults must each be reported
FLOORPLAN_FAULTS := macro.*is R0 \
	'signal pins off' \
	'supply pins unconnected' \
	'reaches no flop|ends before' \
	'inside a macro halo' \
	'fence .* full'

check-floorplan-fails: $(BUILD)/rob_slice/3_place.odb
	@out=$(BUILD)/rob_slice/reports/floorplan_faults.rpt; \
	DESIGN=rob_slice BUILD_DIR=$(BUILD)/rob_slice CELLLIST_DIR=$(CELLLIST) CHECK_ODB=$< \
	    CHECK_FAULTS=tests/cases/floorplan_faults.tcl $(OPENROAD) scripts/check_floorplan.tcl > $$out 2>&1; status=$$?; \
	grep -E '^FAIL' $$out; \
	if [ $$status -ne 1 ]; then echo "FAIL planted faults: exit $$status, expected 1"; exit 1; fi; \
	for fault in $(FLOORPLAN_FAULTS); do \
	    grep -Eq "^FAIL.*($$fault)" $$out || { echo "FAIL planted fault not reported: $$fault"; exit 1; }; \
	done; \
	echo "ok planted floorplan faults rejected"
