# gate-level scan shift and four-state reset simulations
GATESIM := $(BUILD)/gatesim
SLICE_NETLIST ?= $(BUILD)/rob_slice/3_place.v
TOP_NETLIST ?= $(BUILD)/rob_top/3_place.v
# empty for the RTL, else the top's netlist and the slice's
RESET_NETLISTS ?=

.PHONY: scan-shift-rob_slice scan-shift-rob_top scan-shift-fails reset-xcheck reset-xcheck-fails

scan-shift-rob_slice:
	PLATFORM_DIR=$(PLATFORM_DIR) sim/scan_shift.sh $(GATESIM)/scan_rob_slice rob_slice $(SLICE_NETLIST)

# the top holds the slice as a black box, so the slice's netlist is linked in
scan-shift-rob_top:
	PLATFORM_DIR=$(PLATFORM_DIR) sim/scan_shift.sh $(GATESIM)/scan_rob_top rob_top $(TOP_NETLIST) $(SLICE_NETLIST)

# Chain 1 is cut and one flop of chain 2 loses its scan enable. Both must be reported, and chains 0 and 3
# must still pass.
SCAN_FAULT := $(GATESIM)/scan_fault

scan-shift-fails:
	@mkdir -p $(SCAN_FAULT)
	python3 -B tests/cases/scan_break_chains.py $(SLICE_NETLIST) $(SCAN_FAULT)/rob_slice.v
	@PLATFORM_DIR=$(PLATFORM_DIR) sim/scan_shift.sh $(SCAN_FAULT) rob_slice $(SCAN_FAULT)/rob_slice.v \
	    > $(SCAN_FAULT)/run.log 2>&1; status=$$?; \
	grep -E '^(FAIL|chain|scan_)' $(SCAN_FAULT)/run.log; \
	if [ $$status -eq 0 ]; then echo "FAIL broken chains passed"; exit 1; fi; \
	for expect in '^FAIL chain 1 tied' '^FAIL chain 1: scan_out never repeats' \
	        '^FAIL chain 2: scan_out never repeats' '^chain 0: 1' '^chain 3: 1'; do \
	    grep -Eq "$$expect" $(SCAN_FAULT)/run.log || { echo "FAIL no line matching $$expect"; exit 1; }; \
	done; \
	echo "ok broken chains rejected"

reset-xcheck:
ifeq ($(strip $(RESET_NETLISTS)),)
	sim/reset_xcheck.sh $(GATESIM)/reset_rtl rtl rtl
else
	PLATFORM_DIR=$(PLATFORM_DIR) sim/reset_xcheck.sh $(GATESIM)/reset_netlist netlist $(RESET_NETLISTS)
endif

# the done words of every connection lose the reset from their clock gate's enable
RESET_FAULT := $(GATESIM)/reset_fault

reset-xcheck-fails:
	@rm -rf $(RESET_FAULT) && mkdir -p $(RESET_FAULT)/rtl && cp rtl/*.v $(RESET_FAULT)/rtl/
	sed -i -f tests/cases/reset_done_gate.sed $(RESET_FAULT)/rtl/rob_done_map.v
	@if cmp -s rtl/rob_done_map.v $(RESET_FAULT)/rtl/rob_done_map.v; then echo "FAIL fault not planted"; exit 1; fi
	@sim/reset_xcheck.sh $(RESET_FAULT) rtl $(RESET_FAULT)/rtl > $(RESET_FAULT)/run.log 2>&1; status=$$?; \
	grep -E '^(FAIL|reset_)' $(RESET_FAULT)/run.log; \
	if [ $$status -eq 0 ]; then echo "FAIL planted fault passed"; exit 1; fi; \
	grep -Eq '^FAIL (slice busy|clock gate .*u_slice_)' $(RESET_FAULT)/run.log \
	    || { echo "FAIL the unknown slice state is not reported"; exit 1; }; \
	echo "ok reset fault rejected"
