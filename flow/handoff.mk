# Hand-off views of both levels, collected from their final databases

# The result folders can point at another build, and nothing is built
# here: a missing input stops the target with its name.
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_CHECKS ?= $(CURDIR)/build/checks
HANDOFF_PATHS = --ink-results $(INK_RESULTS) --ink-logs $(INK_LOGS) \
	--top-results $(TOP_RESULTS) --top-logs $(TOP_LOGS) --checks $(HANDOFF_CHECKS) --out $(HANDOFF_DIR)

# Slow-corner Liberty for the constraint sessions, as the flow lists it
HANDOFF_INK_LIBS = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/mnd_ink/config.mk print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')
HANDOFF_TOP_LIBS = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) MND_INK_SLOW_LIB=$(INK_RESULTS)/mnd_ink_slow.lib \
	print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')

.PHONY: handoff

handoff:
	python3 scripts/handoff_manifest.py check $(HANDOFF_PATHS)
	rm -rf $(HANDOFF_DIR)/mnd_ink $(HANDOFF_DIR)/mnd_top $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/manifest.tsv
	mkdir -p $(HANDOFF_DIR)/sdc
	for mode in func shift; do \
		HANDOFF_LIBS="$(HANDOFF_INK_LIBS)" HANDOFF_ODB=$(INK_RESULTS)/6_final.odb \
			HANDOFF_SPEF=$(INK_RESULTS)/6_final.spef HANDOFF_SDC=constraints/mnd_ink.sdc \
			HANDOFF_OUT=$(HANDOFF_DIR)/sdc/mnd_ink_$$mode.sdc SIGNOFF_MODE=$$mode \
			openroad -threads 1 -no_splash -exit scripts/handoff_sdc.tcl \
			> $(HANDOFF_DIR)/sdc/mnd_ink_$$mode.log 2>&1 || { tail -20 $(HANDOFF_DIR)/sdc/mnd_ink_$$mode.log; exit 1; }; \
		HANDOFF_LIBS="$(HANDOFF_TOP_LIBS)" HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb \
			HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef HANDOFF_SDC=constraints/mnd_top.sdc \
			HANDOFF_OUT=$(HANDOFF_DIR)/sdc/mnd_top_$$mode.sdc SIGNOFF_MODE=$$mode \
			openroad -threads 1 -no_splash -exit scripts/handoff_sdc.tcl \
			> $(HANDOFF_DIR)/sdc/mnd_top_$$mode.log 2>&1 || { tail -20 $(HANDOFF_DIR)/sdc/mnd_top_$$mode.log; exit 1; }; \
	done
	python3 scripts/handoff_manifest.py collect $(HANDOFF_PATHS)
