# release 1.1: the clear-on-read change as an ECO on the released top
# rtl/, tb/ and model/ stay at release 1.0. The patches in eco/ are applied to a copy in build/eco/src,
# which the ECO level's design file names, and every level's for rob_slice.v.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied.sha

$(ECO)/sources.sha: FORCE
	@$(STAMP) $@ -- $(ECO_PATCHES) $(sort $(wildcard rtl/*.v tb/*.sv tb/models/*.v model/*.sv))

$(ECO_SRC)/applied.sha: $(ECO)/sources.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cp $< $@

# the copy comes before any rule that reads a file of it
$(ECO_SRC)/%: | $(ECO_SRC)/applied.sha ;
$(BUILD)/rob_slice/1_synth.sha $(BUILD)/rob_top/1_synth.sha: | $(ECO_SRC)/applied.sha

# equivalence reference: the patched RTL through the top's own synthesis script
$(ECO)/1_synth.sha: FORCE $(ECO_SRC)/applied.sha $(CELLLIST)/banned.txt
	@$(STAMP) $@ "yosys=$(YOSYS_VERSION)" "CONNS=$(CONNS)" -- flow/rob_top/synth.tcl flow/rob_top/chain_buffer_order.txt flow/settings.tcl \
	    flow/rob_top/settings.tcl $(CELLLIST)/banned.txt $(call rtl_files,rob_top_eco)

$(ECO)/1_synth.v: $(ECO)/1_synth.sha $(CELLLIST)/banned.txt
	@mkdir -p $(ECO)/logs
	@echo "1_synth eco: log in $(ECO)/logs/1_synth.log"
	@DESIGN=rob_top BUILD_DIR=$(ECO) CELLLIST_DIR=$(CELLLIST) CONNS=$(CONNS) RTL_FILES="$(call rtl_files,rob_top_eco)" \
	    OUT=$@ $(YOSYS) -c flow/rob_top/synth.tcl > $(ECO)/logs/1_synth.log 2>&1 \
	    || { tail -n 40 $(ECO)/logs/1_synth.log; exit 1; }
	$(CELL_REPORT) $@ > $(ECO)/1_synth_cells.rpt || { cat $(ECO)/1_synth_cells.rpt; exit 1; }

# The ECO runs on the released top's routed database. The base is named by the sha256 of the DEF that
# OpenROAD writes from it, which repeats where the database's own bytes do not.
RELEASE_TOP_LAYOUT := de4e2f3b3c4c29fabc4f226c4af2a4cd3a01744459231d86e15651138381a8ab
# ECO_BASE may name a kept build of the release where the top that make rebuilt is not the release.
ECO_BASE ?= $(BUILD)/rob_top
ECO_TOP := $(BUILD)/rob_top_eco
ECO_ENV = DESIGN=rob_top BUILD_DIR=$(ECO_TOP) CELLLIST_DIR=$(CELLLIST) SDC_FUNC=constraints/rob_top_func.sdc \
	SDC_SHIFT=constraints/rob_top_shift.sdc THREADS=$(TOP_THREADS)

define eco_stage
	@mkdir -p $(ECO_TOP)/logs
	@echo "$(1) rob_top_eco: log in $(ECO_TOP)/logs/$(1).log"
	@$(ECO_ENV) $(2) > $(ECO_TOP)/logs/$(1).log 2>&1 || { tail -n 40 $(ECO_TOP)/logs/$(1).log; exit 1; }
endef

.PHONY: eco-rob_top eco-base-check-fails

eco-rob_top: $(ECO_TOP)/6_final.gds $(ECO)/1_synth.v
	@grep -h '^eco:' $(ECO_TOP)/logs/7_2_route.log

# the ECO level's frozen start is its base
SIGNOFF_DEFINES_rob_top_eco = -D base=$(ECO_BASE)

$(ECO_TOP)/7_2_route.sha: FORCE $(ECO_BASE)/6_final.odb
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" "base=$(RELEASE_TOP_LAYOUT)" -- flow/rob_top/eco_clear_on_read.tcl \
	    flow/eco_common.tcl flow/backend.tcl flow/openroad.tcl flow/settings.tcl flow/rob_top/settings.tcl $(CELLLIST)/banned.txt \
	    constraints/rob_top_func.sdc $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final_ss.spef $(ECO_BASE)/6_final_ff.spef

$(ECO_TOP)/7_2_route.odb: $(ECO_TOP)/7_2_route.sha
	$(call eco_stage,7_2_route,BASE_ODB=$(ECO_BASE)/6_final.odb BASE_DIGEST=$(RELEASE_TOP_LAYOUT) \
	    $(OPENROAD_TOP) flow/rob_top/eco_clear_on_read.tcl)
	@grep -h '^eco:' $(ECO_TOP)/logs/7_2_route.log

# fill, netlists, DEF and SPEF by the flow's own final stage
$(ECO_TOP)/6_final.sha: FORCE $(ECO_TOP)/7_2_route.odb
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- flow/final.tcl flow/backend.tcl flow/openroad.tcl flow/settings.tcl \
	    flow/rob_top/settings.tcl $(CELLLIST)/banned.txt constraints/rob_top_func.sdc $(ECO_TOP)/7_2_route.odb

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/6_final.sha
	$(call eco_stage,6_final,ROUTE_ODB=$(ECO_TOP)/7_2_route.odb $(OPENROAD_TOP) flow/final.tcl)

$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final_pg.v $(ECO_TOP)/6_final_ss.spef \
        $(ECO_TOP)/6_final_ff.spef: $(ECO_TOP)/6_final.odb ;

$(ECO_TOP)/6_gds.sha: FORCE $(ECO_TOP)/6_final.def $(BUILD)/rob_slice/6_final.gds
	@$(STAMP) $@ "klayout=$(KLAYOUT_VERSION)" "allow_empty=$(GDS_ALLOW_EMPTY)" -- flow/gds.py $(KLAYOUT_TECH) \
	    $(call stream_lefs,rob_top) $(call stream_gds,rob_top) $(ECO_TOP)/6_final.def

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_gds.sha
	$(call eco_stage,6_gds,klayout -zz -rd tech=$(KLAYOUT_TECH) -rd design=rob_top -rd in_def=$(ECO_TOP)/6_final.def \
	    -rd lefs="$(call stream_lefs,rob_top)" -rd gds="$(call stream_gds,rob_top)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -rd out=$@ -r flow/gds.py)

# the base check must stop the stage on another top: ECO_OTHER_BASE names a routed top that is not the release
ECO_OTHER_BASE ?=
eco-base-check-fails:
	@[ -n "$(ECO_OTHER_BASE)" ] || { echo "eco-base-check-fails: set ECO_OTHER_BASE to another top's 6_final.odb"; exit 1; }
	@mkdir -p $(BUILD)/eco_other_base
	@if DESIGN=rob_top BUILD_DIR=$(BUILD)/eco_other_base CELLLIST_DIR=$(CELLLIST) SDC_FUNC=constraints/rob_top_func.sdc \
	    SDC_SHIFT=constraints/rob_top_shift.sdc BASE_ODB=$(ECO_OTHER_BASE) BASE_DIGEST=$(RELEASE_TOP_LAYOUT) \
	    $(OPENROAD_TOP) flow/rob_top/eco_clear_on_read.tcl > $(BUILD)/eco_other_base/check.log 2>&1; then \
	    echo "FAIL the ECO stage ran on $(ECO_OTHER_BASE)"; exit 1; fi
	@grep -h 'is not the release base' $(BUILD)/eco_other_base/check.log || \
	    { tail -n 20 $(BUILD)/eco_other_base/check.log; echo "FAIL no base check message"; exit 1; }
	@echo "ok the ECO stage stops on a base that is not the release"

# picture of the ECO's cells among the base's
$(ECO_TOP)/eco_cells.png: $(ECO_TOP)/6_final.odb flow/rob_top/eco_image.tcl
	$(call eco_stage,eco_image,STAGE_ODB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_splash \
	    flow/rob_top/eco_image.tcl)

# unit bench of the core registers, on the patched copy and on release 1.0's file
REGS_BENCH := $(ECO)/regs_bench
REGS_BENCH_FILES = $(ECO_SRC)/tb/rob_core_regs_tb.sv $(ECO_SRC)/rtl/rob_clock_gate.v $(ECO_SRC)/tb/cells/ICGx1_ASAP7_75t_R.v

define regs_bench
	@mkdir -p $(REGS_BENCH)
	@iverilog -g2012 -s rob_core_regs_tb -o $(REGS_BENCH)/$(1).vvp $(REGS_BENCH_FILES) $(2) \
	    > $(REGS_BENCH)/$(1)_compile.log 2>&1 || { tail -n 20 $(REGS_BENCH)/$(1)_compile.log; exit 1; }
	@timeout 60 vvp -n $(REGS_BENCH)/$(1).vvp > $(REGS_BENCH)/$(1).log 2>&1; \
	    [ $$? -ne 124 ] || { tail -n 20 $(REGS_BENCH)/$(1).log; echo "FAIL the unit bench timed out"; exit 1; }
endef

.PHONY: eco-regs-bench eco-regs-bench-fails

eco-regs-bench: eco-sources
	$(call regs_bench,patched,$(ECO_SRC)/rtl/rob_core_regs.v)
	@grep -E '^(latency|sweep|back_to_back|accesses|BENCH)' $(REGS_BENCH)/patched.log
	@grep -q '^BENCH PASS' $(REGS_BENCH)/patched.log && ! grep -qiE 'BENCH FAIL|error' $(REGS_BENCH)/patched.log \
	    || { tail -n 20 $(REGS_BENCH)/patched.log; echo "FAIL the unit bench of rob_core_regs"; exit 1; }

# release 1.0's reads do not clear, so the bench must fail on its file
eco-regs-bench-fails: eco-sources
	$(call regs_bench,release_1_0,rtl/rob_core_regs.v)
	@if grep -q '^BENCH PASS' $(REGS_BENCH)/release_1_0.log || ! grep -q '^BENCH FAIL' $(REGS_BENCH)/release_1_0.log; then \
	    tail -n 20 $(REGS_BENCH)/release_1_0.log; echo "FAIL the unit bench does not fail on release 1.0"; exit 1; fi
	@grep '^BENCH FAIL' $(REGS_BENCH)/release_1_0.log
	@echo "ok the unit bench fails on release 1.0"

# The top's bench through scan shift (+test=shift), on the patched copy and with release 1.0's rob_slice.v,
# whose assertion on busy fires in shift. A run takes one start state from its seed.
SHIFT_BENCH := $(ECO)/shift_bench
SHIFT_SEEDS := 1 2 3 4 5 6 7 8
SHIFT_FILES = $(shell python3 -c 'import json; d = json.load(open("designs/rob_top_eco.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

define shift_bench
	@mkdir -p $(SHIFT_BENCH)/$(1)
	@verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --Mdir $(SHIFT_BENCH)/$(1)/obj \
	    --cc --main --exe --prefix Vbench --top-module rob_tb -o bench tb/cells/ICGx1_ASAP7_75t_R.v \
	    $(patsubst %/rob_slice.v,$(2),$(SHIFT_FILES)) > $(SHIFT_BENCH)/$(1)/build.log 2>&1 \
	    || { tail -n 20 $(SHIFT_BENCH)/$(1)/build.log; exit 1; }
	@$(MAKE) -s -C $(SHIFT_BENCH)/$(1)/obj -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	    >> $(SHIFT_BENCH)/$(1)/build.log 2>&1 || { tail -n 20 $(SHIFT_BENCH)/$(1)/build.log; exit 1; }
	@for seed in $(SHIFT_SEEDS); do \
	    timeout 60 $(SHIFT_BENCH)/$(1)/obj/bench +test=shift +rounds=1 +seed=$$seed \
	        > $(SHIFT_BENCH)/$(1)/seed_$$seed.log 2>&1; \
	    log=$(SHIFT_BENCH)/$(1)/seed_$$seed.log; \
	    if grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%(Fatal|Error)' $$log; then echo "seed $$seed: pass"; \
	    else echo "seed $$seed: FAIL $$(grep -m 1 -E 'BENCH FAIL|%(Fatal|Error)' $$log)"; fi; \
	done | tee $(SHIFT_BENCH)/$(1)/summary.txt
endef

.PHONY: eco-shift-bench eco-shift-bench-fails

eco-shift-bench: eco-sources
	$(call shift_bench,patched,$(ECO_SRC)/rtl/rob_slice.v)
	@! grep -q FAIL $(SHIFT_BENCH)/patched/summary.txt || { echo "FAIL the shift bench"; exit 1; }

# every failure must be the assertion, and at least one seed must show it
eco-shift-bench-fails: eco-sources
	$(call shift_bench,release_1_0,rtl/rob_slice.v)
	@summary=$(SHIFT_BENCH)/release_1_0/summary.txt; \
	fired=$$(grep -c 'FAIL .*a connection is eligible while the slice reports no work' $$summary); \
	if [ $$fired -eq 0 ] || [ $$(grep -c FAIL $$summary) -ne $$fired ]; then \
	    echo "FAIL the shift bench does not fail on release 1.0's assertion alone"; exit 1; fi; \
	echo "ok the assertion of release 1.0 fires in shift in $$fired of $(words $(SHIFT_SEEDS)) seeds"
