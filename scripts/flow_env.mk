# Runs RUN in the environment that flow/Makefile gives its own checks, for the level in LEVEL, and
# makes no stage of the flow.
include flow/Makefile

.PHONY: flow-env
flow-env:
	$(RUN)
