# protocol models
.PHONY: model model-fails

model:
	protocol/run.sh

# the planted fault must be reported by the checker
model-fails:
	protocol/run.sh --expect-error --model tests/cases/protocol_set_wins.m
