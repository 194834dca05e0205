# ----------------------------------------------------------------------------
# handoff.mk: generated tables of the hand-off document
# ----------------------------------------------------------------------------

.PHONY: handoff-tables handoff-tables-update

# The committed tables must match what the generator gives from the
# committed constraints, top level and PLL instances
handoff-tables:
	python3 tools/handoff_tables.py --check

handoff-tables-update:
	python3 tools/handoff_tables.py --write
