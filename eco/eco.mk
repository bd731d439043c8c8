# ==========================================================================
# eco.mk: release 1.1 by functional ECO on the routed 1.0 layout
# ==========================================================================

# The 1.0 sources stay as they are, so the main flow still builds the 1.0
# layout. The 1.1 sources are a copy with the patches of eco/ applied, and
# its layout starts from the routed 1.0 database.
ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_NETLIST  := $(ECO_SYNTH)/fkf.v
BASE_RESULTS := $(RESULTS)

ECO_COPIED   := design.json rtl tb model tests

.PHONY: eco-source eco-synth eco-equivalence-synth

# ==========================================================================
# Sources of 1.1
# ==========================================================================

# The copy is made again whenever a patch or a copied file changes. Its
# design description names the copied files, and the rest of the project
# (documents, constraints, flow) is read from the checkout.
ECO_INPUTS := $(ECO_PATCHES) design.json $(shell find rtl tb model tests -type f 2>/dev/null)

eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_INPUTS) eco/eco.mk scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SRC) $@

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

# ==========================================================================
# Synthesis of 1.1
# ==========================================================================

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_DESIGN) constraints/fkf_func.sdc tools/synth.tcl
	$(call synthesize,$(ECO_SYNTH),$(LANES))

# The synthesized 1.1 netlist against the 1.1 RTL, as for 1.0
eco-equivalence-synth: EQ_DIR = $(realpath $(BUILD))/eqcheck-eco-synth
eco-equivalence-synth: SYNTH_DIR = $(ECO_SYNTH)
eco-equivalence-synth: RTL_FILES = $(ECO_RTL_FILES)
eco-equivalence-synth: $(ECO_NETLIST)
	$(call equivalence,$(ECO_NETLIST))

# ==========================================================================
# Spare cells
# ==========================================================================

# The spare stage alone on the 1.0 layout, before it joins the chain. The
# DEF written from its result is held to the 1.0 DEF: every 1.0 component
# keeps its place, orientation and status, only the fillers that the
# report lists are gone, and every new component is a spare.
SPARES_BASE  := $(BASE_RESULTS)/6_final
SPARES_TRIAL := $(ECO_DIR)/spares_trial
SPARES_BAD   := $(ECO_DIR)/spares_bad

# $(1) input database, $(2) folder of the result, its report and its log
SPARES_STAGE = $(call layout_script,flow/eco_spares.tcl,$(2)/spares.log,\
                   ECO_IN=$(1) ECO_OUT=$(2)/spares.odb ECO_REPORT=$(2)/spares.txt PLATFORM_DIR=$(PLATFORM_DIR))
SPARES_DIFF  = python3 scripts/placement_diff.py --before $(SPARES_BASE).def --added spare_ \
                   --removable 'sg13g2_fill_*' --removed-list $(SPARES_TRIAL)/spares.txt

.PHONY: eco-spares-trial test-eco-spares eco-spares-picture eco-picture

eco-spares-trial test-eco-spares: THREADS := 2

eco-spares-trial:
	$(call need,$(SPARES_BASE).odb $(SPARES_BASE).def)
	rm -rf $(SPARES_TRIAL) && mkdir -p $(SPARES_TRIAL)
	$(call SPARES_STAGE,$(SPARES_BASE).odb,$(SPARES_TRIAL))
	$(call layout_script,flow/write_def.tcl,$(SPARES_TRIAL)/write_def.log,\
	    STAGE_ODB=$(SPARES_TRIAL)/spares.odb STAGE_DEF=$(SPARES_TRIAL)/spares.def \
	    STAGE_VERILOG=$(SPARES_TRIAL)/spares.v)
	grep -v '^  filler removed: ' $(SPARES_TRIAL)/spares.txt
	$(SPARES_DIFF) --after $(SPARES_TRIAL)/spares.def > $(SPARES_TRIAL)/placement_diff.txt; \
	    status=$$?; cat $(SPARES_TRIAL)/placement_diff.txt; exit $$status

# The stage must fail on a 1.0 database whose tail port cells have lost
# their unit's name, and leave no database. The DEF comparison must fail on
# the trial's DEF with one 1.0 cell moved by a site and another turned.
test-eco-spares:
	$(call need,$(SPARES_BASE).odb $(SPARES_BASE).def $(SPARES_TRIAL)/spares.def $(SPARES_TRIAL)/spares.txt)
	rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)

	@echo "Spare stage: no cell of the tail port"
	$(call layout_script,tests/cases/spares_unit_renamed.tcl,$(SPARES_BAD)/rename.log,\
	    STAGE_ODB=$(SPARES_BASE).odb STAGE_OUT=$(SPARES_BAD)/renamed.odb STAGE_UNIT=u_tail_port.)
	! ( $(call SPARES_STAGE,$(SPARES_BAD)/renamed.odb,$(SPARES_BAD)) ) > /dev/null
	test ! -e $(SPARES_BAD)/spares.odb
	grep '^SPARES FAIL: cluster tail_port: u_tail_port\.\* matches no cell$$' $(SPARES_BAD)/spares.txt
	grep '^SPARES CHECK FAIL: ' $(SPARES_BAD)/spares.txt

	@echo "Placement diff: one 1.0 cell moved, one turned"
	sed -f tests/cases/spares_moved_cells.sed $(SPARES_TRIAL)/spares.def > $(SPARES_BAD)/moved.def
	! cmp -s $(SPARES_TRIAL)/spares.def $(SPARES_BAD)/moved.def
	! $(SPARES_DIFF) --after $(SPARES_BAD)/moved.def > $(SPARES_BAD)/moved.txt
	cat $(SPARES_BAD)/moved.txt
	grep -q '^PLACEMENT DIFF FAIL: 1 components moved (u_lane._06676_)$$' $(SPARES_BAD)/moved.txt
	grep -q '^PLACEMENT DIFF FAIL: 1 components changed orientation (u_mask._3069_)$$' $(SPARES_BAD)/moved.txt
	@echo "spare stage and placement diff reject their bad inputs"

# The placement picture with the ECO's cells and the spares drawn over the
# 1.0 cells: of the trial, and of the ECO's final layout.
ECO_FINAL_DEF ?= $(ECO_DIR)/flow/results/ihp-sg13g2/fkf/base/6_final.def

eco-spares-picture:
	$(call need,$(SPARES_TRIAL)/spares.def)
	$(KLAYOUT_PYTHON) scripts/placement_picture.py --eco $(SPARES_TRIAL)/spares.def $(SPARES_TRIAL)/spares.png 1000

eco-picture:
	$(call need,$(ECO_FINAL_DEF))
	$(KLAYOUT_PYTHON) scripts/placement_picture.py --eco $(ECO_FINAL_DEF) $(ECO_DIR)/fkf_eco_placed.png 1000
