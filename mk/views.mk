# views for chip integration
# Views are written from the final databases as they stand. The databases are never prerequisites, so
# that make views can't start the flow; their content is stamped instead.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_SLICE_BUILD ?= $(BUILD)/rob_slice
VIEWS_TOP_BUILD ?= $(BUILD)/rob_top_eco
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CORNERS := ss tt ff
VIEWS_THREADS := 4
OPENROAD_VIEWS = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
SLICE_VIEWS_DIR = $(VIEWS_DIR)/rob_slice
TOP_VIEWS_DIR = $(VIEWS_DIR)/rob_top

# runs of the final databases, by layout: level, run, commit, sha256 of 6_final.def
VIEWS_RUNS := \
	rob_slice:slice-signoff-c:94ab034:e7b76d59440d80922ede69f02d285b8673d35d2a5250cc72861af237358728d6 \
	rob_top:top-signoff-c:94ab034:de4e2f3b3c4c29fabc4f226c4af2a4cd3a01744459231d86e15651138381a8ab \
	rob_top:top-eco-a:838a372:5005517e6d3f2b103431233fef23c227872d53ddcc4081ffee7c4db23bb09fd9

.PHONY: views views-sdc-fails

views: $(VIEWS_DIR)/manifest.rst
	@grep -h '^views:' $(VIEWS_LOGS)/sdc_check.log $(VIEWS_LOGS)/check.log

# every input must be there and hold something
views_inputs = for file in $(1); do \
	    [ -s $$file ] || { echo "views: FAIL input $$file is missing or empty"; exit 1; }; done

# copies: view, source
level_copies = $(1)/$(1).gds:$(2)/6_final.gds $(1)/$(1).v:$(2)/6_final.v \
	$(foreach corner,ss ff,$(1)/$(1)_$(corner).spef:$(2)/6_final_$(corner).spef)
VIEWS_COPIES = $(call level_copies,rob_slice,$(VIEWS_SLICE_BUILD)) $(call level_copies,rob_top,$(VIEWS_TOP_BUILD))
COPY_VIEWS = $(foreach pair,$(VIEWS_COPIES),$(VIEWS_DIR)/$(firstword $(subst :, ,$(pair))))
COPY_SOURCES = $(foreach pair,$(VIEWS_COPIES),$(lastword $(subst :, ,$(pair))))

$(VIEWS_LOGS)/copies.sha: FORCE
	@$(call views_inputs,$(COPY_SOURCES))
	@$(STAMP) $@ -- $(COPY_SOURCES)

$(COPY_VIEWS) &: $(VIEWS_LOGS)/copies.sha
	@mkdir -p $(SLICE_VIEWS_DIR) $(TOP_VIEWS_DIR)
	@: > $(VIEWS_LOGS)/copies.tsv
	@for pair in $(VIEWS_COPIES); do \
	    view=$(VIEWS_DIR)/$${pair%%:*}; source=$${pair#*:}; \
	    echo "views: cp $$source $$view"; \
	    cp $$source $$view || exit 1; \
	    printf '%s\t%s\n' $$view "cp $$source $$view" >> $(VIEWS_LOGS)/copies.tsv; \
	done

# one OpenROAD session: level, corner, command, views it writes
define views_session
	@echo "views $(1) $(2): log in $(VIEWS_LOGS)/$(1)_$(2).log"
	@$(3) > $(VIEWS_LOGS)/$(1)_$(2).log 2>&1 || { tail -n 40 $(VIEWS_LOGS)/$(1)_$(2).log; exit 1; }
	@for view in $(4); do printf '%s\t%s\n' $$view '$(strip $(3))' >> $(VIEWS_LOGS)/$(1).tsv; done
endef

# slice abstract, by the script that writes the top's own copy
SLICE_MODELS = $(SLICE_VIEWS_DIR)/rob_slice.lef $(SLICE_VIEWS_DIR)/model_func.sdc \
	$(foreach corner,$(VIEWS_CORNERS),$(SLICE_VIEWS_DIR)/rob_slice_$(corner).lib)
SLICE_SS_VIEWS = $(SLICE_VIEWS_DIR)/rob_slice_ss.lib $(SLICE_VIEWS_DIR)/rob_slice.lef $(SLICE_VIEWS_DIR)/model_func.sdc

$(VIEWS_LOGS)/rob_slice.sha: FORCE
	@$(call views_inputs,$(VIEWS_SLICE_BUILD)/6_final.odb)
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- flow/abstract.tcl flow/openroad.tcl flow/settings.tcl \
	    flow/rob_slice/settings.tcl constraints/rob_slice_func.sdc $(VIEWS_SLICE_BUILD)/6_final.odb

slice_model = DESIGN=rob_slice BUILD_DIR=$(VIEWS_SLICE_BUILD) CELLLIST_DIR=$(CELLLIST) \
	SDC_FUNC=constraints/rob_slice_func.sdc THREADS=$(VIEWS_THREADS) CORNER=$(1) ABSTRACT_DIR=$(SLICE_VIEWS_DIR) \
	SOURCE_ODB=$(VIEWS_SLICE_BUILD)/6_final.odb $(OPENROAD_VIEWS) flow/abstract.tcl

$(SLICE_MODELS) &: $(VIEWS_LOGS)/rob_slice.sha
	@mkdir -p $(SLICE_VIEWS_DIR)
	@: > $(VIEWS_LOGS)/rob_slice.tsv
	$(call views_session,rob_slice,ss,$(call slice_model,ss),$(SLICE_SS_VIEWS))
	$(call views_session,rob_slice,tt,$(call slice_model,tt),$(SLICE_VIEWS_DIR)/rob_slice_tt.lib)
	$(call views_session,rob_slice,ff,$(call slice_model,ff),$(SLICE_VIEWS_DIR)/rob_slice_ff.lib)

# top abstract on the slice's views
# There is no TT extraction, and the SS file serves at TT because the kit has one set of RC rules.
TOP_MODELS = $(TOP_VIEWS_DIR)/rob_top.lef $(TOP_VIEWS_DIR)/model_func.sdc \
	$(foreach corner,$(VIEWS_CORNERS),$(TOP_VIEWS_DIR)/rob_top_$(corner).lib)
TOP_SS_VIEWS = $(TOP_VIEWS_DIR)/rob_top_ss.lib $(TOP_VIEWS_DIR)/rob_top.lef $(TOP_VIEWS_DIR)/model_func.sdc
TOP_SPEFS = $(VIEWS_TOP_BUILD)/6_final_ss.spef $(VIEWS_TOP_BUILD)/6_final_ff.spef
SLICE_LIBS = $(filter %.lib,$(SLICE_MODELS))

$(VIEWS_LOGS)/rob_top.sha: FORCE $(SLICE_LIBS)
	@$(call views_inputs,$(VIEWS_TOP_BUILD)/6_final.odb $(TOP_SPEFS))
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- flow/views.tcl flow/openroad.tcl flow/settings.tcl \
	    flow/rob_top/settings.tcl constraints/rob_top_func.sdc $(SLICE_LIBS) $(VIEWS_TOP_BUILD)/6_final.odb $(TOP_SPEFS)

top_model = DESIGN=rob_top BUILD_DIR=$(VIEWS_TOP_BUILD) CELLLIST_DIR=$(CELLLIST) \
	SDC_FUNC=constraints/rob_top_func.sdc THREADS=$(VIEWS_THREADS) CORNER=$(1) VIEWS_LEVEL_DIR=$(TOP_VIEWS_DIR) \
	PARTITION_LIBS=$(SLICE_VIEWS_DIR)/rob_slice_$(1).lib SOURCE_ODB=$(VIEWS_TOP_BUILD)/6_final.odb \
	SOURCE_SPEF=$(VIEWS_TOP_BUILD)/6_final_$(if $(filter tt,$(1)),ss,$(1)).spef $(OPENROAD_VIEWS) flow/views.tcl

$(TOP_MODELS) &: $(VIEWS_LOGS)/rob_top.sha
	@mkdir -p $(TOP_VIEWS_DIR)
	@: > $(VIEWS_LOGS)/rob_top.tsv
	$(call views_session,rob_top,ss,$(call top_model,ss),$(TOP_SS_VIEWS))
	$(call views_session,rob_top,tt,$(call top_model,tt),$(TOP_VIEWS_DIR)/rob_top_tt.lib)
	$(call views_session,rob_top,ff,$(call top_model,ff),$(TOP_VIEWS_DIR)/rob_top_ff.lib)

# SDC views, one a mode and corner
# The flow's constraints take their port budgets from the signoff helper, which the chip's timer lacks. Each
# view has them as numbers against the final tree at its corner, the top's on the slice's abstract as
# signoff reads it. The SS extraction serves at TT, as above.
SDC_MODES := func shift
SLICE_ABSTRACT = $(VIEWS_SLICE_BUILD)/abstract
VIEWS_LIBERTY = $(VIEWS_LOGS)/liberty
level_sdcs = $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))
SLICE_SDCS = $(call level_sdcs,rob_slice)
TOP_SDCS = $(call level_sdcs,rob_top)
SLICE_SPEFS = $(VIEWS_SLICE_BUILD)/6_final_ss.spef $(VIEWS_SLICE_BUILD)/6_final_ff.spef
ABSTRACT_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(SLICE_ABSTRACT)/rob_slice_$(corner).lib)

$(VIEWS_LOGS)/rob_slice_sdc.sha: FORCE
	@$(call views_inputs,$(VIEWS_SLICE_BUILD)/6_final.odb $(SLICE_SPEFS))
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- scripts/view_sdc.tcl scripts/kit_liberty.tcl flow/openroad.tcl \
	    flow/settings.tcl flow/rob_slice/settings.tcl $(foreach mode,$(SDC_MODES),constraints/rob_slice_$(mode).sdc) \
	    $(VIEWS_SLICE_BUILD)/6_final.odb $(SLICE_SPEFS)

$(VIEWS_LOGS)/rob_top_sdc.sha: FORCE
	@$(call views_inputs,$(VIEWS_TOP_BUILD)/6_final.odb $(TOP_SPEFS) $(ABSTRACT_LIBS))
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- scripts/view_sdc.tcl scripts/kit_liberty.tcl flow/openroad.tcl \
	    flow/settings.tcl flow/rob_top/settings.tcl $(foreach mode,$(SDC_MODES),constraints/rob_top_$(mode).sdc) \
	    $(VIEWS_TOP_BUILD)/6_final.odb $(TOP_SPEFS) $(ABSTRACT_LIBS)

# level, mode, corner
level_build = $(if $(filter rob_top,$(1)),$(VIEWS_TOP_BUILD),$(VIEWS_SLICE_BUILD))
view_sdc = DESIGN=$(1) BUILD_DIR=$(call level_build,$(1)) THREADS=$(VIEWS_THREADS) CORNER=$(3) \
	SDC_SOURCE=constraints/$(1)_$(2).sdc SOURCE_ODB=$(call level_build,$(1))/6_final.odb \
	SOURCE_SPEF=$(call level_build,$(1))/6_final_$(if $(filter tt,$(3)),ss,$(3)).spef \
	PARTITION_LIBS=$(if $(filter rob_top,$(1)),$(SLICE_ABSTRACT)/rob_slice_$(3).lib) LIBERTY_DIR=$(VIEWS_LIBERTY) \
	OUT=$(VIEWS_DIR)/$(1)/$(1)_$(2)_$(3).sdc $(OPENROAD_VIEWS) scripts/view_sdc.tcl
sdc_session = $(call views_session,$(1)_sdc,$(2)_$(3),$(call view_sdc,$(1),$(2),$(3)),$(VIEWS_DIR)/$(1)/$(1)_$(2)_$(3).sdc)

$(SLICE_SDCS) &: $(VIEWS_LOGS)/rob_slice_sdc.sha
	@mkdir -p $(SLICE_VIEWS_DIR)
	@: > $(VIEWS_LOGS)/rob_slice_sdc.tsv
	$(call sdc_session,rob_slice,func,ss)
	$(call sdc_session,rob_slice,func,tt)
	$(call sdc_session,rob_slice,func,ff)
	$(call sdc_session,rob_slice,shift,ss)
	$(call sdc_session,rob_slice,shift,tt)
	$(call sdc_session,rob_slice,shift,ff)

$(TOP_SDCS) &: $(VIEWS_LOGS)/rob_top_sdc.sha
	@mkdir -p $(TOP_VIEWS_DIR)
	@: > $(VIEWS_LOGS)/rob_top_sdc.tsv
	$(call sdc_session,rob_top,func,ss)
	$(call sdc_session,rob_top,func,tt)
	$(call sdc_session,rob_top,func,ff)
	$(call sdc_session,rob_top,shift,ss)
	$(call sdc_session,rob_top,shift,tt)
	$(call sdc_session,rob_top,shift,ff)

# Each SDC view is read alone in a plain session on its level's netlist view, with the kit's, the macro's and
# the slice abstract's views, and must give no error and no unconstrained endpoint.
check_sdc = DESIGN=$(1) CORNER=$(3) SDC=$(4) NETLIST=$(VIEWS_DIR)/$(1)/$(1).v \
	PARTITION_LEFS=$(if $(filter rob_top,$(1)),$(SLICE_ABSTRACT)/rob_slice.lef) \
	PARTITION_LIBS=$(if $(filter rob_top,$(1)),$(SLICE_ABSTRACT)/rob_slice_$(3).lib) LIBERTY_DIR=$(VIEWS_LIBERTY) \
	$(OPENROAD_VIEWS) scripts/check_view_sdc.tcl

$(VIEWS_LOGS)/sdc_check.log: scripts/check_view_sdc.tcl scripts/kit_liberty.tcl $(SLICE_SDCS) $(TOP_SDCS) \
	    $(SLICE_VIEWS_DIR)/rob_slice.v $(TOP_VIEWS_DIR)/rob_top.v
	@$(call views_inputs,$(SLICE_ABSTRACT)/rob_slice.lef $(ABSTRACT_LIBS))
	@: > $@.tmp
	@$(foreach level,rob_slice rob_top,$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	    log=$(VIEWS_LOGS)/check_$(level)_$(mode)_$(corner).log; \
	    $(call check_sdc,$(level),$(mode),$(corner),$(VIEWS_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc) > $$log 2>&1 \
	        || { grep -h '^views: FAIL' $$log || tail -n 20 $$log; rm -f $@.tmp; exit 1; }; \
	    grep -h '^views:' $$log >> $@.tmp;)))
	@mv $@.tmp $@

# bad SDC views: each must be refused with status 1 and a failure naming its fault
VIEWS_FAILS = $(VIEWS_LOGS)/fails
SDC_FAULTS := no_ring_clk:rob_top:'match nothing.*ring_clk.*not found' no_busy_budget:rob_slice:'unconstrained endpoints' \
	helper:rob_slice:'sources another file'

views-sdc-fails: $(TOP_VIEWS_DIR)/rob_top_func_ss.sdc $(SLICE_VIEWS_DIR)/rob_slice_func_ss.sdc \
	    $(SLICE_VIEWS_DIR)/rob_slice.v $(TOP_VIEWS_DIR)/rob_top.v
	@mkdir -p $(VIEWS_FAILS)
	@grep -v 'create_clock -name ring_clk' $(TOP_VIEWS_DIR)/rob_top_func_ss.sdc > $(VIEWS_FAILS)/no_ring_clk.sdc
	@grep -v 'get_ports busy\]' $(SLICE_VIEWS_DIR)/rob_slice_func_ss.sdc > $(VIEWS_FAILS)/no_busy_budget.sdc
	@cp constraints/rob_slice_func.sdc $(VIEWS_FAILS)/helper.sdc
	@for fault in $(SDC_FAULTS); do \
	    name=$${fault%%:*}; rest=$${fault#*:}; level=$${rest%%:*}; expect=$${rest#*:}; \
	    out=$(VIEWS_FAILS)/$$name.out; \
	    if [ $$level = rob_top ]; then \
	        $(call check_sdc,rob_top,func,ss,$(VIEWS_FAILS)/$$name.sdc) > $$out 2>&1; status=$$?; \
	    else \
	        $(call check_sdc,rob_slice,func,ss,$(VIEWS_FAILS)/$$name.sdc) > $$out 2>&1; status=$$?; \
	    fi; \
	    grep -h '^views: FAIL' $$out; \
	    if [ $$status -ne 1 ]; then echo "FAIL $$name: exit $$status, expected 1"; exit 1; fi; \
	    grep -Eq "^views: FAIL .*$$expect" $$out || { echo "FAIL $$name: no failure naming $$expect"; exit 1; }; \
	    echo "ok $$name rejected"; \
	done

# check and manifest
views_setting = $(strip $(shell sed -n 's/^set $(2) \([^ {]*\)$$/\1/p' flow/$(1)/settings.tcl))
ALL_VIEWS = $(COPY_VIEWS) $(SLICE_MODELS) $(TOP_MODELS) $(SLICE_SDCS) $(TOP_SDCS)

VIEWS_COMMIT = $(shell git rev-parse HEAD 2>/dev/null)

$(VIEWS_LOGS)/manifest.sha: FORCE
	@$(STAMP) $@ "commit=$(VIEWS_COMMIT)" "runs=$(VIEWS_RUNS)" -- scripts/views_manifest.py

# the old manifest goes first, so that a failed check leaves none behind
$(VIEWS_DIR)/manifest.rst: $(ALL_VIEWS) $(VIEWS_LOGS)/sdc_check.log $(VIEWS_LOGS)/manifest.sha
	@rm -f $@
	@python3 -B scripts/views_manifest.py --out $@ --commit "$(VIEWS_COMMIT)" \
	    --level rob_slice:$(VIEWS_SLICE_BUILD):$(call views_setting,rob_slice,supply_pin_layer) \
	    --level rob_top:$(VIEWS_TOP_BUILD):$(call views_setting,rob_top,supply_pin_layer) \
	    $(foreach run,$(VIEWS_RUNS),--run $(run)) --commands $(VIEWS_LOGS)/*.tsv --views $(ALL_VIEWS) \
	    > $(VIEWS_LOGS)/check.log 2>&1 || { cat $(VIEWS_LOGS)/check.log; exit 1; }
