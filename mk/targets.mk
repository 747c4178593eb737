# targets across the hierarchy
.PHONY: flat-timing clock-skew idle-power ir-sum cell-report-final \
	flat-timing-fails flat-timing-gated-fails flat-eco-gated-fails clock-skew-fails clock-skew-spread-fails \
	idle-power-fails ir-sum-fails

TARGETS_DIR := $(BUILD)/targets
STA := sta -no_init -no_splash -threads 4 -exit

# the data: routed and extracted by default, TARGET_STAGE=3_place for the placed levels
TARGET_STAGE ?= 6_final
TARGET_TOP_BUILD ?= $(BUILD)/rob_top
TARGET_SLICE_BUILD ?= $(BUILD)/rob_slice
TARGET_TOP_NETLIST ?= $(TARGET_TOP_BUILD)/$(TARGET_STAGE).v
TARGET_SLICE_NETLIST ?= $(TARGET_SLICE_BUILD)/$(TARGET_STAGE).v

# parasitics: extracted, estimated from placement, or none
TARGET_PARASITICS ?= $(if $(filter 6_final,$(TARGET_STAGE)),extracted,estimated)
spef = $(if $(filter none,$(TARGET_PARASITICS)),,$(1)/$(TARGET_STAGE)$(if $(filter estimated,$(TARGET_PARASITICS)),_estimate)_$(2).spef)

# copies of the kit's sequential Liberty without the clock gates' condition (scripts/kit_liberty.tcl)
TARGET_LIBERTY = $(TARGETS_DIR)/liberty
target_env = TOP_NETLIST=$(TARGET_TOP_NETLIST) SLICE_NETLIST=$(TARGET_SLICE_NETLIST) \
	TOP_SPEF=$(call spef,$(TARGET_TOP_BUILD),$(1)) SLICE_SPEF=$(call spef,$(TARGET_SLICE_BUILD),$(1)) \
	LIBERTY_DIR=$(TARGET_LIBERTY)

# Wires of a placed level are estimated in a session of its own. The kit has one set of RC rules, so both
# corners' files hold the same values. The database is not a prerequisite, so that these targets never
# start the flow.
.PHONY: target-parasitics
target-parasitics:
ifeq ($(TARGET_PARASITICS),estimated)
	@for level in $(TARGET_TOP_BUILD) $(TARGET_SLICE_BUILD); do \
	    stem=$$level/$(TARGET_STAGE); \
	    [ -f $$stem.odb ] || { echo "FAIL no database $$stem.odb"; exit 1; }; \
	    [ $$stem.odb -nt $${stem}_estimate_ss.spef ] || [ $$stem.odb -nt $${stem}_estimate_ff.spef ] || continue; \
	    echo "estimate $${stem}_estimate_{ss,ff}.spef"; \
	    printf '%s\n' 'source flow/openroad.tcl' 'read_libraries' "read_db $$stem.odb" 'set_parasitics' \
	        "estimate_parasitics -placement -spef_file $${stem}_estimate.spef" | \
	        DESIGN=$$(basename $$level) BUILD_DIR=$$level THREADS=4 openroad -no_init -no_splash -threads 4 -exit \
	        /dev/stdin > $${stem}_estimate.log 2>&1 || { tail -n 20 $${stem}_estimate.log; exit 1; }; \
	done
endif

# flat timing, one session a corner and mode
flat-timing: target-parasitics
	@mkdir -p $(TARGETS_DIR)
	@status=0; for corner in ss ff; do for mode in func shift; do \
	    report=$(TARGETS_DIR)/flat_timing_$${corner}_$$mode.rpt; \
	    spefs=$$([ $$corner = ss ] && echo '$(call target_env,ss)' || echo '$(call target_env,ff)'); \
	    env $$spefs CORNER=$$corner MODE=$$mode SDC=constraints/rob_top_$$mode.sdc \
	        $(STA) scripts/flat_timing.tcl > $$report 2>&1 || status=1; \
	    grep -E '^(flat_timing|FAIL|Error)' $$report; \
	done; done; exit $$status

# clock skew through the hierarchy over every clk sink, the ring macros included, once the tree is built
clock-skew: target-parasitics
	@mkdir -p $(TARGETS_DIR)
	@status=0; for corner in ss ff; do \
	    report=$(TARGETS_DIR)/clock_skew_$$corner.rpt; \
	    spefs=$$([ $$corner = ss ] && echo '$(call target_env,ss)' || echo '$(call target_env,ff)'); \
	    env $$spefs CORNER=$$corner MODE=func SDC=constraints/rob_top_func.sdc \
	        $(STA) scripts/clock_skew.tcl > $$report 2>&1 || status=1; \
	    grep -E '^(flat_timing|clock_skew|level|rob_top|u_slice|FAIL|Error)' $$report; \
	done; exit $$status

# idle power against the workload, at TT
# The bench's workload run is traced on the RTL, and its two windows are counted into one table each.
POWER_DIR := $(TARGETS_DIR)/power
POWER_SIM := $(POWER_DIR)/obj/power_sim
POWER_FILES = $(shell python3 -c 'import json; d = json.load(open("designs/rob_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
ACTIVITY ?= $(POWER_DIR)/workload.tsv $(POWER_DIR)/idle.tsv

$(POWER_SIM): designs/rob_top.json sim/power/rob_power_tb.sv tb/cells/ICGx1_ASAP7_75t_R.v $(POWER_FILES)
	@mkdir -p $(POWER_DIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --trace --x-initial unique --x-assign unique --output-groups 4 \
	    --Mdir $(POWER_DIR)/obj --cc --main --exe --prefix Vpower --top-module rob_power_tb -o power_sim \
	    -Itb/models -Imodel -Itb -Irtl tb/cells/ICGx1_ASAP7_75t_R.v $(POWER_FILES) sim/power/rob_power_tb.sv \
	    > $(POWER_DIR)/build.log 2>&1 || { tail -n 20 $(POWER_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(POWER_DIR)/obj -f Vpower.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(POWER_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/build.log; exit 1; }

$(POWER_DIR)/workload.vcd: $(POWER_SIM)
	$(POWER_SIM) +test=workload +vcd=$@ > $(POWER_DIR)/workload.log 2>&1 || { tail -n 20 $(POWER_DIR)/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_DIR)/workload.log || { tail -n 20 $(POWER_DIR)/workload.log; rm -f $@; exit 1; }

$(POWER_DIR)/workload.tsv $(POWER_DIR)/idle.tsv &: $(POWER_DIR)/workload.vcd sim/power/activity.py
	python3 sim/power/activity.py $< --log $(POWER_DIR)/workload.log --out $(POWER_DIR)

idle-power: $(ACTIVITY) target-parasitics
	@mkdir -p $(TARGETS_DIR)
	@$(call target_env,ss) ACTIVITY="$(ACTIVITY)" CORNER=tt MODE=func SDC=constraints/rob_top_func.sdc \
	    $(STA) scripts/idle_power.tcl > $(TARGETS_DIR)/idle_power.rpt 2>&1; status=$$?; \
	grep -E '^(flat_timing|idle_power|FAIL|Error)' $(TARGETS_DIR)/idle_power.rpt; exit $$status

# static IR drop added over the levels, from whole signoff runs
IR_TOP_REPORT ?= $(BUILD)/signoff/rob_top/report.json
IR_SLICE_REPORT ?= $(BUILD)/signoff/rob_slice/report.json

ir-sum:
	python3 scripts/ir_sum.py --top $(IR_TOP_REPORT) --slice $(IR_SLICE_REPORT)

# cell list of each level's final netlist, which must exist
FINAL_NETLISTS ?= $(TARGET_SLICE_BUILD)/6_final.v $(TARGET_TOP_BUILD)/6_final.v

cell-report-final: $(CELLLIST)/banned.txt
	@for netlist in $(FINAL_NETLISTS); do \
	    [ -f $$netlist ] || { echo "FAIL no final netlist $$netlist"; exit 1; }; \
	    echo "cell report $$netlist"; $(CELL_REPORT) $$netlist || exit 1; \
	done

# bad inputs: each must fail with status 1 and say why
expect_failure = status=$$?; grep -E '^(FAIL|Error)' $(1); \
	if [ $$status -ne 1 ]; then echo "FAIL $(2): exit $$status, expected 1"; exit 1; fi; \
	grep -Eq '$(3)' $(1) || { echo "FAIL $(2): no failure naming '$(3)'"; exit 1; }; \
	echo "ok $(2) rejected"

PLACED_TOP_NETLIST ?= $(BUILD)/rob_top/3_place.v
PLACED_SLICE_NETLIST ?= $(BUILD)/rob_slice/3_place.v
PLACED_ENV = TOP_NETLIST=$(PLACED_TOP_NETLIST) SLICE_NETLIST=$(PLACED_SLICE_NETLIST) LIBERTY_DIR=$(TARGET_LIBERTY)
FAILS_DIR := $(TARGETS_DIR)/fails

flat-timing-fails:
	@mkdir -p $(FAILS_DIR)
	@$(PLACED_ENV) SLICE_NETLIST=tests/cases/flat_slice_unlinked.v TOP_SPEF= SLICE_SPEF= CORNER=ss MODE=func \
	    SDC=constraints/rob_top_func.sdc $(STA) scripts/flat_timing.tcl > $(FAILS_DIR)/flat_unlinked.out 2>&1; \
	$(call expect_failure,$(FAILS_DIR)/flat_unlinked.out,unlinked slice cell,unlinked instances.*DFFHQNx9)
	@$(PLACED_ENV) TOP_SPEF=tests/cases/flat_missing.spef SLICE_SPEF=tests/cases/flat_missing.spef CORNER=ss \
	    MODE=func SDC=constraints/rob_top_func.sdc $(STA) scripts/flat_timing.tcl > $(FAILS_DIR)/flat_spef.out 2>&1; \
	$(call expect_failure,$(FAILS_DIR)/flat_spef.out,missing SPEF,missing file tests/cases/flat_missing.spef)
	@$(PLACED_ENV) TOP_SPEF= SLICE_SPEF= KIT_LIBERTY=own CORNER=ss MODE=shift SDC=constraints/rob_top_shift.sdc \
	    $(STA) scripts/flat_timing.tcl > $(FAILS_DIR)/flat_own_liberty.out 2>&1; \
	$(call expect_failure,$(FAILS_DIR)/flat_own_liberty.out,placed levels on the kit's own Liberty,unconstrained endpoints in shift)

# Eight slices with one flop behind a clock gate each, in shift. Read with the kit's own clock gates, no rising
# edge reaches the flops and their outputs are unconstrained. Read with the copies, the flops are timed and
# hold the worst hold paths.
GATED_ENV = TOP_NETLIST=tests/cases/flat_gated_top.v SLICE_NETLIST=tests/cases/flat_gated_slice.v TOP_SPEF= SLICE_SPEF= \
	LIBERTY_DIR=$(TARGET_LIBERTY) CORNER=ss MODE=shift SDC=tests/cases/flat_gated_shift.sdc

flat-timing-gated-fails:
	@mkdir -p $(FAILS_DIR)
	@$(GATED_ENV) KIT_LIBERTY=own $(STA) scripts/flat_timing.tcl > $(FAILS_DIR)/flat_gated_own.out 2>&1; \
	$(call expect_failure,$(FAILS_DIR)/flat_gated_own.out,gated flops on the kit's own Liberty,8 unconstrained endpoints in shift)
	@grep -q '^FAIL 8 register clock pins without a rising clock edge' $(FAILS_DIR)/flat_gated_own.out \
	    || { echo "FAIL gated flops on the kit's own Liberty: their clock pins see a rising edge"; exit 1; }
	@! grep -q '^Endpoint: u_slice_[0-7]/u_flop ' $(FAILS_DIR)/flat_gated_own.out \
	    || { echo "FAIL gated flops on the kit's own Liberty: a path to a gated flop is timed"; exit 1; }
	@$(GATED_ENV) $(STA) scripts/flat_timing.tcl > $(FAILS_DIR)/flat_gated.out 2>&1 \
	    || { grep -E '^(flat_timing|FAIL|Error)' $(FAILS_DIR)/flat_gated.out; echo "FAIL gated flops on the copies"; exit 1; }
	@grep -q '^Endpoint: u_slice_[0-7]/u_flop ' $(FAILS_DIR)/flat_gated.out \
	    || { echo "FAIL gated flops on the copies: no path to a gated flop among the worst"; exit 1; }
	@grep -E '^flat_timing: (0 |8 register|ss shift)' $(FAILS_DIR)/flat_gated.out
	@echo "ok gated flops timed on the copies"

# The flat repair's hold check of a swap on the top's buffer into the first slice's gated flop, in shift. On
# the kit's own Liberty no hold path passes the buffer, which must stop the session. On the copies the path
# is timed.
flat-eco-gated-fails:
	@mkdir -p $(FAILS_DIR)
	@$(GATED_ENV) KIT_LIBERTY=own STEP=check SWAPS=tests/cases/flat_gated_swaps.txt \
	    REJECTED=$(FAILS_DIR)/flat_eco_gated_own.txt $(STA) flow/flat_eco.tcl > $(FAILS_DIR)/flat_eco_gated_own.out 2>&1; \
	$(call expect_failure,$(FAILS_DIR)/flat_eco_gated_own.out,swap behind a gate on the kit's own Liberty,no hold path through u_data)
	@$(GATED_ENV) STEP=check SWAPS=tests/cases/flat_gated_swaps.txt REJECTED=$(FAILS_DIR)/flat_eco_gated.txt \
	    $(STA) flow/flat_eco.tcl > $(FAILS_DIR)/flat_eco_gated.out 2>&1 \
	    || { grep -E '^(flat_eco|FAIL|Error)' $(FAILS_DIR)/flat_eco_gated.out; echo "FAIL swap behind a gate on the copies"; exit 1; }
	@grep -E '^flat_eco: ' $(FAILS_DIR)/flat_eco_gated.out
	@grep -q '^flat_eco: 0 of 1 swaps cost hold at ss in shift' $(FAILS_DIR)/flat_eco_gated.out \
	    && ! grep -q 'has no hold check' $(FAILS_DIR)/flat_eco_gated.out \
	    || { echo "FAIL swap behind a gate on the copies: no hold path timed through u_data"; exit 1; }
	@echo "ok swap behind a gate checked on the copies"

# the placed levels have no clock tree, which the script must refuse
clock-skew-fails:
	@mkdir -p $(FAILS_DIR)
	@$(PLACED_ENV) TOP_SPEF= SLICE_SPEF= CORNER=ss MODE=func SDC=constraints/rob_top_func.sdc \
	    $(STA) scripts/clock_skew.tcl > $(FAILS_DIR)/skew_no_tree.out 2>&1; \
	$(call expect_failure,$(FAILS_DIR)/skew_no_tree.out,placed levels without a tree,no clock tree at rob_top)

# built trees whose ring macros lead the registers by 137 ps at SS, while the registers lie within 5 ps
clock-skew-spread-fails:
	@mkdir -p $(FAILS_DIR)
	@TOP_NETLIST=tests/cases/skew_spread_top.v SLICE_NETLIST=tests/cases/skew_spread_slice.v TOP_SPEF= SLICE_SPEF= \
	    LIBERTY_DIR=$(TARGET_LIBERTY) CORNER=ss MODE=func SDC=tests/cases/skew_spread.sdc \
	    $(STA) scripts/clock_skew.tcl > $(FAILS_DIR)/skew_spread.out 2>&1; \
	$(call expect_failure,$(FAILS_DIR)/skew_spread.out,macros ahead of the registers,FAIL spread .* above 100 ps)

idle-power-fails:
	@mkdir -p $(FAILS_DIR)
	@$(PLACED_ENV) TOP_SPEF= SLICE_SPEF= CORNER=tt MODE=func SDC=constraints/rob_top_func.sdc \
	    ACTIVITY="tests/cases/power_sparse_workload.tsv tests/cases/power_sparse_idle.tsv" \
	    $(STA) scripts/idle_power.tcl > $(FAILS_DIR)/power_sparse.out 2>&1; \
	$(call expect_failure,$(FAILS_DIR)/power_sparse.out,sparse activity,annotation of flops at)

ir-sum-fails:
	@mkdir -p $(FAILS_DIR)
	@python3 scripts/ir_sum.py --top tests/cases/ir_top.json --slice tests/cases/ir_slice_over.json \
	    > $(FAILS_DIR)/ir_over.out 2>&1; \
	$(call expect_failure,$(FAILS_DIR)/ir_over.out,drop over both levels,FAIL VDD.*above 2.5)
	@python3 scripts/ir_sum.py --top tests/cases/ir_top.json --slice tests/cases/ir_slice_no_ir.json \
	    > $(FAILS_DIR)/ir_missing.out 2>&1; \
	$(call expect_failure,$(FAILS_DIR)/ir_missing.out,level without an ir check,ir check of rob_slice did not run)
	@python3 scripts/ir_sum.py --top tests/cases/ir_top.json --slice tests/cases/ir_slice.json
