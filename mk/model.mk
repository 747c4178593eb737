# protocol models
.PHONY: model model-fails

model:
	protocol/run.sh

# the planted fault must be reported by the checker
model-fails:
	protocol/run.sh --expect-error --model tests/cases/protocol_set_wins.m

# The issue FIFO never holds more than four records. The bound is proved, four is covered, and with the
# scanner's pick free of the write-queue rule the same check must find a fifth record.
.PHONY: fifo-bound
FORMAL := $(BUILD)/formal

fifo-bound:
	@mkdir -p $(FORMAL)
	sby -f -d $(FORMAL)/prove formal/fifo_bound.sby prove
	sby -f -d $(FORMAL)/cover formal/fifo_bound.sby cover
	@if sby -f -d $(FORMAL)/loose formal/fifo_bound.sby loose > $(FORMAL)/loose.log 2>&1; then \
	    echo "fifo-bound: the check found no fifth record with the pick left free"; exit 1; fi
	@grep -q 'DONE (FAIL' $(FORMAL)/loose.log || { tail -n 20 $(FORMAL)/loose.log; exit 1; }
	@echo "fifo-bound: bound of four proved, and broken with the pick left free"
