# Hand-off views of the Concarneau-DOF block

HANDOFF_DIR := $(BUILD)/handoff

.PHONY: handoff
handoff: $(ECO_DONE)
	@echo "hand-off views are not written yet"
	exit 1
