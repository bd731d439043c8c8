# ==========================================================================
# metal_masks.mk: mask layers changed from release 1.1 to 1.2
# ==========================================================================

MASKS_BEFORE ?= $(BUILD)/eco/flow/results/ihp-sg13g2/fkf/base/6_final.gds
MASKS_AFTER  ?= $(BUILD)/metal/flow/results/ihp-sg13g2/fkf/base/6_final.gds
MASKS_REPORT := $(BUILD)/metal/masks.txt
MASKS_BAD    := $(BUILD)/metal/masks-bad

.PHONY: metal-masks test-metal-masks

# ==========================================================================
# Layers of 1.1 against 1.2
# ==========================================================================

# Fails when a base layer differs, because release 1.2 may change only
# metal and via masks
metal-masks:
	$(call need,$(MASKS_BEFORE) $(MASKS_AFTER))
	mkdir -p $(dir $(MASKS_REPORT))
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(MASKS_BEFORE) $(MASKS_AFTER) --top fkf \
	    --report $(MASKS_REPORT)

# ==========================================================================
# Bad input: one logic cell moved by one site
# ==========================================================================

test-metal-masks:
	$(call need,$(MASKS_BEFORE))
	rm -rf $(MASKS_BAD)
	mkdir -p $(MASKS_BAD)
	$(KLAYOUT_PYTHON) scripts/gds_move_cell.py $(MASKS_BEFORE) $(MASKS_BAD)/fkf.gds \
	    --top fkf --cell sg13g2_nand2_1 --dx 0.48
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(MASKS_BEFORE) $(MASKS_BAD)/fkf.gds --top fkf \
	    --report $(MASKS_BAD)/masks.txt > $(MASKS_BAD)/masks.log 2>&1; \
	    status=$$?; tail -2 $(MASKS_BAD)/masks.log; \
	    test $$status -eq 1 || { echo "metal masks: exit $$status on a moved cell, 1 expected"; exit 1; }
	grep -Eq '^BASE LAYERS CHANGED: .*(Activ|GatPoly|Cont)' $(MASKS_BAD)/masks.txt
	@echo "metal masks: the moved cell is found on base layers"
