# release 1.1: the clear-on-read change as an ECO on the released top
# rtl/, tb/ and model/ stay at release 1.0. The patches in eco/ are applied to a copy in build/eco/src,
# which the ECO level's design file names.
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
