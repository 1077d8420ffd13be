# integration notes: tables generated from the hand-off layout, and the check
# that the notes hold every section that the hand-off needs
INTEGRATION_NOTES ?= doc/integration.rst
INTEGRATION_GENERATED = doc/generated
HANDOFF_CHAINS = $(HANDOFF_DIR)/scan_chains.txt
HANDOFF_SIGNOFF ?= build/signoff/$(subst _,-,$(notdir $(HANDOFF_DIR)))

.PHONY: integration-tables check-integration-notes check-integration-notes-faults

# The layout is taken as it stands: its database, parasitics and chain order
# are marked old, so a clock report can be run again when its script or
# constraints change, but a layout stage never is. HANDOFF_DIR is set after
# this file is read, so the reports are named in the recipe.
integration-tables:
	$(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_CHAINS)) $(CLOCK_REPORTS) $(HANDOFF_CHAINS)
	python3 $(ROOT)/flow/integration_tables.py --handoff $(HANDOFF_DIR) \
	  $(foreach corner,$(VIEW_CORNERS),--clock-report $(corner)=$(HANDOFF_DIR)/reports/clock_report_$(corner).txt) \
	  --chains $(HANDOFF_CHAINS) --signoff $(HANDOFF_SIGNOFF) -o $(INTEGRATION_GENERATED)

check-integration-notes:
	python3 $(CHECKS)/integration_notes.py --notes $(INTEGRATION_NOTES)

check-integration-notes-faults:
	INTEGRATION_NOTES=$(INTEGRATION_NOTES) sh tests/cases/integration_notes_faults.sh
