# ==========================================================================
# sources.mk: the sources of each release, written as plain files
# ==========================================================================

# The checkout's design.json, rtl/, model/, tb/ and tests/ hold the current
# release's sources (3.0) as plain files. Each earlier release is written
# into the build folder by taking the next release's patches off again,
# newest first:
#
#   checkout                       3.0
#   minus eco/3.0/*.patch          2.0   ($(V2_SRC))
#   minus eco/2.0/*.patch          1.2   ($(METAL_SRC))
#   minus eco/1.2/*.patch          1.1   ($(ECO_SRC))
#   minus eco/*.patch              1.0   ($(BASE_SRC))
#
# The patches are the releases' changes as they were made, so applied
# forward on the copy below they give the copy above again. Each copy has a
# design description of its own whose paths name the copy; the rest of the
# project (documents, constraints, flow) is read from the checkout. A copy
# is only replaced when its content changes. The
# DEF checks of base-layout, eco-layout and metal-layout hold each rebuilt
# layout to its release, which fails on any byte that a reversal got wrong.

CHECKOUT_SOURCES := design.json rtl tb model tests
CHECKOUT_INPUTS  := design.json $(shell find rtl tb model tests -type f 2>/dev/null)

CURRENT_PATCHES := $(sort $(wildcard eco/3.0/*.patch))

V2_SRC        := $(BUILD)/v2/src
V2_PATCHES    := $(sort $(wildcard eco/2.0/*.patch))
V2_SRC_DESIGN := $(BUILD)/v2/design.json

METAL_DIR     := $(BUILD)/metal
METAL_SRC     := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard eco/1.2/*.patch))
METAL_DESIGN  := $(METAL_DIR)/design.json

ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_DESIGN   := $(ECO_DIR)/design.json

BASE_DIR     := $(BUILD)/base
BASE_SRC     := $(BASE_DIR)/src
BASE_DESIGN  := $(BASE_DIR)/design.json

# $(1) RTL files of a design description
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))' 2>/dev/null)

BASE_RTL_FILES  = $(call design_files,$(BASE_DESIGN))
ECO_RTL_FILES   = $(call design_files,$(ECO_DESIGN))
METAL_RTL_FILES = $(call design_files,$(METAL_DESIGN))

# $(1) folder, $(2) patches, taken off newest first
define unpatch
	for patch in $(shell echo $(2) | tr ' ' '\n' | sort -r); do \
	    echo "taking off $$patch"; \
	    patch -R -d $(1) -p1 --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	! find $(1) -name '*.rej' | grep .
endef

# A copy whose content is the same as before stays, with its design
# description's date, so that nothing built from it is redone.
# $(1) folder, $(2) design description
define install_copy
	if [ -f $(2) ] && diff -r -q $(1).new $(1) > /dev/null 2>&1; then \
	    rm -rf $(1).new; echo "$(1): unchanged"; \
	else \
	    rm -rf $(1) && mv $(1).new $(1) && python3 scripts/eco_design.py $(1) $(2); \
	fi
endef

.PHONY: base-source eco-source metal-source v2-source sources

v2-source: $(V2_SRC_DESIGN)
metal-source: $(METAL_DESIGN)
eco-source: $(ECO_DESIGN)
base-source: $(BASE_DESIGN)

$(V2_SRC_DESIGN): $(CHECKOUT_INPUTS) $(CURRENT_PATCHES) eco/sources.mk scripts/eco_design.py
	rm -rf $(V2_SRC).new
	mkdir -p $(V2_SRC).new
	cp -r $(CHECKOUT_SOURCES) $(V2_SRC).new/
	$(call unpatch,$(V2_SRC).new,$(CURRENT_PATCHES))
	$(call install_copy,$(V2_SRC),$@)

$(METAL_DESIGN): $(V2_SRC_DESIGN) $(V2_PATCHES)
	rm -rf $(METAL_SRC).new
	mkdir -p $(METAL_DIR)
	cp -r $(V2_SRC) $(METAL_SRC).new
	$(call unpatch,$(METAL_SRC).new,$(V2_PATCHES))
	$(call install_copy,$(METAL_SRC),$@)

$(ECO_DESIGN): $(METAL_DESIGN) $(METAL_PATCHES)
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_DIR)
	cp -r $(METAL_SRC) $(ECO_SRC).new
	$(call unpatch,$(ECO_SRC).new,$(METAL_PATCHES))
	$(call install_copy,$(ECO_SRC),$@)

$(BASE_DESIGN): $(ECO_DESIGN) $(ECO_PATCHES)
	rm -rf $(BASE_SRC).new
	mkdir -p $(BASE_DIR)
	cp -r $(ECO_SRC) $(BASE_SRC).new
	$(call unpatch,$(BASE_SRC).new,$(ECO_PATCHES))
	$(call install_copy,$(BASE_SRC),$@)

# The RTL, model, testbench and test cases of each release as plain files,
# one folder a release
SOURCES := $(BUILD)/sources

sources: $(BASE_DESIGN) $(ECO_DESIGN) $(METAL_DESIGN) $(V2_SRC_DESIGN)
	rm -rf $(SOURCES)
	mkdir -p $(SOURCES)
	cp -r $(BASE_SRC) $(SOURCES)/1.0
	cp -r $(ECO_SRC) $(SOURCES)/1.1
	cp -r $(METAL_SRC) $(SOURCES)/1.2
	cp -r $(V2_SRC) $(SOURCES)/2.0
	mkdir -p $(SOURCES)/3.0
	cp -r $(CHECKOUT_SOURCES) $(SOURCES)/3.0/
	for release in 1.0 1.1 1.2 2.0 3.0; do \
	    echo "$(SOURCES)/$$release: $$(find $(SOURCES)/$$release -type f | wc -l) files"; \
	done
