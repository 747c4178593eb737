# views for chip integration
# Views are written from the final databases as they stand. The databases are never prerequisites, so
# that make views can't start the flow; their content is stamped instead.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_SLICE_BUILD ?= $(BUILD)/rob_slice
VIEWS_TOP_BUILD ?= $(BUILD)/rob_top
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CORNERS := ss tt ff
VIEWS_THREADS := 4
OPENROAD_VIEWS = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
SLICE_VIEWS_DIR = $(VIEWS_DIR)/rob_slice
TOP_VIEWS_DIR = $(VIEWS_DIR)/rob_top

# runs of the final databases, by content: level, run, commit, sha256 of 6_final.odb
VIEWS_RUNS := \
	rob_slice:slice-signoff-c:94ab034:20cbdb9b9ae896cbc88581214de007390edc04695bcc34c6b8516b45d27024e3 \
	rob_top:top-signoff-c:94ab034:b489a7f50fe6324122a39fdd88a973435255178ce39945ca4e50eee76aefaab1

.PHONY: views

views: $(VIEWS_DIR)/manifest.rst
	@grep -h '^views:' $(VIEWS_LOGS)/check.log

# every input must be there and hold something
views_inputs = for file in $(1); do \
	    [ -s $$file ] || { echo "views: FAIL input $$file is missing or empty"; exit 1; }; done

# copies: view, source
level_copies = $(1)/$(1).gds:$(2)/6_final.gds $(1)/$(1).v:$(2)/6_final.v \
	$(foreach corner,ss ff,$(1)/$(1)_$(corner).spef:$(2)/6_final_$(corner).spef) \
	$(foreach mode,func shift,$(1)/$(1)_$(mode).sdc:constraints/$(1)_$(mode).sdc)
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

# check and manifest
views_setting = $(strip $(shell sed -n 's/^set $(2) \([^ {]*\)$$/\1/p' flow/$(1)/settings.tcl))
ALL_VIEWS = $(COPY_VIEWS) $(SLICE_MODELS) $(TOP_MODELS)

VIEWS_COMMIT = $(shell git rev-parse HEAD 2>/dev/null)

$(VIEWS_LOGS)/manifest.sha: FORCE
	@$(STAMP) $@ "commit=$(VIEWS_COMMIT)" "runs=$(VIEWS_RUNS)" -- scripts/views_manifest.py

# the old manifest goes first, so that a failed check leaves none behind
$(VIEWS_DIR)/manifest.rst: $(ALL_VIEWS) $(VIEWS_LOGS)/manifest.sha
	@rm -f $@
	@python3 -B scripts/views_manifest.py --out $@ --commit "$(VIEWS_COMMIT)" \
	    --level rob_slice:$(VIEWS_SLICE_BUILD):$(call views_setting,rob_slice,supply_pin_layer) \
	    --level rob_top:$(VIEWS_TOP_BUILD):$(call views_setting,rob_top,supply_pin_layer) \
	    $(foreach run,$(VIEWS_RUNS),--run $(run)) --commands $(VIEWS_LOGS)/*.tsv --views $(ALL_VIEWS) \
	    > $(VIEWS_LOGS)/check.log 2>&1 || { cat $(VIEWS_LOGS)/check.log; exit 1; }
