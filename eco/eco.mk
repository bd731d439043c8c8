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
