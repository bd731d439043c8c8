# ==========================================================================
# Makefile: synthesis, layout stages, checks and sign-off of fkf
# ==========================================================================

LANES ?= 1
BUILD := build

# The sources of each release; the main flow below builds release 1.0 from
# its written copy.
include eco/sources.mk

# FLOW_DESIGN names the design description that the flow below builds:
# release 1.0's copy, unless a release's own targets name another.
FLOW_DESIGN ?= $(BASE_DESIGN)
RTL_FILES    = $(call design_files,$(FLOW_DESIGN))

SYNTH_DIR := $(BUILD)/synth/lanes$(LANES)
NETLIST   := $(SYNTH_DIR)/fkf.v
FLOW_DIR  := $(BUILD)/flow
RESULTS   := $(FLOW_DIR)/results/ihp-sg13g2/fkf/base
REPORTS   := $(FLOW_DIR)/reports/ihp-sg13g2/fkf/base
LOGS      := $(FLOW_DIR)/logs/ihp-sg13g2/fkf/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

include tools/flow.mk

export LANES

.PHONY: synth synth-lanes floorplan place cts grt route repair final views ci-flow equivalence equivalence-synth early \
        check-floorplan test-check-floorplan timing clean-flow

# ==========================================================================
# Synthesis
# ==========================================================================

synth: $(NETLIST)

$(NETLIST): $(FLOW_DESIGN) $(call design_files,$(FLOW_DESIGN)) constraints/fkf_func.sdc tools/synth.tcl
	$(call synthesize,$(SYNTH_DIR),$(LANES))

# Both sizes of the lane count, for the cell count of each.
synth-lanes:
	$(MAKE) synth LANES=1
	$(MAKE) synth LANES=2

# ==========================================================================
# Floorplan
# ==========================================================================

floorplan: $(RESULTS)/2_floorplan.odb $(FLOW_DIR)/floorplan.def

$(RESULTS)/1_synth.odb: $(NETLIST) constraints/fkf_func.sdc flow/config.mk $(FLOW_CONFIG)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/fkf_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb flow/outline.tcl flow/tracks.tcl flow/floorplan_final.tcl \
                              flow/pins.tcl flow/scan_replace.tcl
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb flow/floorplan.tcl
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_4_floorplan_pdn.odb: $(RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(ORFS) do-2_4_floorplan_pdn

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) do-2_floorplan do-2_floorplan.sdc

# ==========================================================================
# Placement
# ==========================================================================

place: $(RESULTS)/3_6_place_repair_timing.odb $(FLOW_DIR)/placed.def

$(RESULTS)/3_1_place_gp_skip_io.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/scan_chains.tcl
	$(ORFS) do-3_1_place_gp_skip_io

$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/3_1_place_gp_skip_io.odb
	$(ORFS) do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized

$(RESULTS)/3_place.odb: $(RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

# Setup repair with placement wires, so that the placed timing is read with
# the clock at its period. The stage's log does not carry the script's exit
# status, so the result is removed first and must be written again.
$(RESULTS)/3_6_place_repair_timing.odb: $(RESULTS)/3_place.odb flow/repair_setup.tcl flow/scan_chains.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/repair_setup.tcl RUN_LOG_NAME_STEM=3_6_place_repair_setup
	test -f $@

# ==========================================================================
# Clock tree
# ==========================================================================

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_6_place_repair_timing.odb flow/cts.tcl flow/post_cts.tcl \
                        constraints/fkf_func.sdc
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	test -f $@

# Hold of the scan chains in shift mode, which the functional SDC leaves
# untimed, on the tree's database.
$(RESULTS)/4_2_shift_hold.odb: $(RESULTS)/4_1_cts.odb flow/shift_hold.tcl constraints/fkf_shift.sdc
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test -f $@

$(RESULTS)/4_cts.odb: $(RESULTS)/4_2_shift_hold.odb
	cp $< $@

# ==========================================================================
# Routing
# ==========================================================================

grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/pre_route.tcl flow/post_grt.tcl
	$(ORFS) do-5_1_grt

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# ==========================================================================
# ECO and GDS
# ==========================================================================

repair: $(RESULTS)/6_1_fill.odb

final: $(RESULTS)/6_final.gds

# The ECO takes the place of the density fill step, which this flow leaves
# out, so the routed and mended database goes on as 6_1_fill.
$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.odb flow/eco.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $@

$(RESULTS)/6_final.def: $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

# The final report writes the database, the netlist, the SDC and the SPEF
# beside the DEF, and the ECO of release 1.1 starts from them.
$(addprefix $(RESULTS)/6_final.,odb v sdc spef): $(RESULTS)/6_final.def

# ==========================================================================
# Hand-off views
# ==========================================================================

# The views and reports read the final layout as it stands and never start
# the flow, so a missing file fails. VIEWS_FLOW may name another flow
# folder, such as a frozen copy of the same layout.
VIEWS_FLOW    ?= $(FLOW_DIR)
VIEWS_RESULTS  = $(VIEWS_FLOW)/results/ihp-sg13g2/fkf/base
HANDOFF_DIR   := $(BUILD)/views
HANDOFF_LOGS  := $(HANDOFF_DIR)/logs
SMALL_VIEWS   := fkf.lef fkf_slow.lib fkf_fast.lib fkf_func.sdc fkf_shift.sdc
VIEW_SETUP     = VIEW_ODB=$(VIEWS_RESULTS)/6_final.odb
VIEW_CORNERS   = VIEW_SPEF_SLOW=$(HANDOFF_DIR)/fkf_slow.spef VIEW_SPEF_FAST=$(HANDOFF_DIR)/fkf_fast.spef \
                 VIEW_SLOW_LIB_FILES="$(SLOW_CELLS) $(SLOW_SRAM)" VIEW_FAST_LIB_FILES="$(FAST_CELLS) $(FAST_SRAM)"
PROVENANCE     = python3 scripts/provenance.py --signoff $(SIGNOFF_OUT) \
                     --compare $(VIEWS_RESULTS)/6_final.def --compare $(VIEWS_RESULTS)/6_final.gds

# A report pairs the final layout with a sign-off run's extraction, so with
# --strict it fails where the layout is not the one that the run read. The
# test gives it a run that read another DEF, then the same one.
PROVENANCE_TEST := $(BUILD)/checks/provenance

.PHONY: test-provenance
test-provenance:
	mkdir -p $(PROVENANCE_TEST)/run
	printf 'layout as the run read it\n' > $(PROVENANCE_TEST)/6_final.def
	python3 -c 'import hashlib, json, os, sys; \
	    digest = hashlib.sha256(open(sys.argv[1], "rb").read()).hexdigest(); \
	    json.dump({"name": "fkf-test", "verdict": "PASS", "checks": {}, \
	               "inputs": {os.path.relpath(sys.argv[1]): digest}}, open(sys.argv[2], "w"))' \
	    $(PROVENANCE_TEST)/6_final.def $(PROVENANCE_TEST)/run/report.json
	python3 scripts/provenance.py --strict --title test --signoff $(PROVENANCE_TEST)/run \
	    --compare $(PROVENANCE_TEST)/6_final.def $(PROVENANCE_TEST)/6_final.def
	printf 'another layout\n' > $(PROVENANCE_TEST)/6_final.def
	! python3 scripts/provenance.py --strict --title test --signoff $(PROVENANCE_TEST)/run \
	    --compare $(PROVENANCE_TEST)/6_final.def $(PROVENANCE_TEST)/6_final.def 2> $(PROVENANCE_TEST)/fail.txt
	grep 'PROVENANCE FAIL: the layout differs' $(PROVENANCE_TEST)/fail.txt
	@echo "the strict provenance check rejects a layout that the run did not read"

.PHONY: views-spef views-commit test-views-check

views views-spef: THREADS := 4

# Sign-off's corners count the final extraction at 1.12 (slow) and 0.88
# (fast) times its capacitance, and so do the views and the reports. The
# copies are made again on every call, because VIEWS_FLOW may change.
views-spef:
	$(call need,$(VIEWS_RESULTS)/6_final.spef)
	mkdir -p $(HANDOFF_DIR)
	sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(VIEWS_RESULTS)/6_final.spef > $(HANDOFF_DIR)/fkf_slow.spef
	sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(VIEWS_RESULTS)/6_final.spef > $(HANDOFF_DIR)/fkf_fast.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(HANDOFF_DIR)/fkf_slow.spef
	grep -q '^\*C_UNIT 0.88 PF$$' $(HANDOFF_DIR)/fkf_fast.spef

# Each corner's timing model is written in a session of its own, from an
# SDC without the driving cells, which would otherwise count into every arc.
# A few of its arcs are timed again on the layout, also one corner a session.
# The constraints of each mode are the committed SDC as read on the final
# layout, written back with numbers alone.
views: views-spef
	$(call need,$(addprefix $(VIEWS_RESULTS)/6_final.,odb def gds v))
	mkdir -p $(HANDOFF_LOGS)
	sed '/^set_driving_cell/d' constraints/fkf_func.sdc > $(HANDOFF_DIR)/model.sdc

	$(call layout_script,flow/views.tcl,$(HANDOFF_LOGS)/model_slow.log,\
	    $(VIEW_SETUP) VIEW_KIND=model VIEW_CORNER=slow VIEW_OUT=$(HANDOFF_DIR)/fkf_slow.lib \
	    VIEW_SDC=$(HANDOFF_DIR)/model.sdc VIEW_SPEF=$(HANDOFF_DIR)/fkf_slow.spef \
	    VIEW_LIB_FILES="$(SLOW_CELLS) $(SLOW_SRAM)")
	$(call layout_script,flow/views.tcl,$(HANDOFF_LOGS)/model_fast.log,\
	    $(VIEW_SETUP) VIEW_KIND=model VIEW_CORNER=fast VIEW_OUT=$(HANDOFF_DIR)/fkf_fast.lib \
	    VIEW_SDC=$(HANDOFF_DIR)/model.sdc VIEW_SPEF=$(HANDOFF_DIR)/fkf_fast.spef \
	    VIEW_LIB_FILES="$(FAST_CELLS) $(FAST_SRAM)")

	$(call layout_script,scripts/view_arcs.tcl,$(HANDOFF_LOGS)/arcs_slow.log,\
	    $(VIEW_SETUP) VIEW_CORNER=slow VIEW_OUT=$(HANDOFF_DIR)/arcs_slow.txt \
	    VIEW_SDC=$(HANDOFF_DIR)/model.sdc VIEW_SPEF=$(HANDOFF_DIR)/fkf_slow.spef \
	    VIEW_LIB_FILES="$(SLOW_CELLS) $(SLOW_SRAM)")
	$(call layout_script,scripts/view_arcs.tcl,$(HANDOFF_LOGS)/arcs_fast.log,\
	    $(VIEW_SETUP) VIEW_CORNER=fast VIEW_OUT=$(HANDOFF_DIR)/arcs_fast.txt \
	    VIEW_SDC=$(HANDOFF_DIR)/model.sdc VIEW_SPEF=$(HANDOFF_DIR)/fkf_fast.spef \
	    VIEW_LIB_FILES="$(FAST_CELLS) $(FAST_SRAM)")

	$(call layout_script,flow/views.tcl,$(HANDOFF_LOGS)/constraints_func.log,\
	    $(VIEW_SETUP) $(VIEW_CORNERS) VIEW_KIND=constraints \
	    VIEW_SDC=constraints/fkf_func.sdc VIEW_OUT=$(HANDOFF_DIR)/fkf_func.sdc)
	$(call layout_script,flow/views.tcl,$(HANDOFF_LOGS)/constraints_shift.log,\
	    $(VIEW_SETUP) $(VIEW_CORNERS) VIEW_KIND=constraints \
	    VIEW_SDC=constraints/fkf_shift.sdc VIEW_OUT=$(HANDOFF_DIR)/fkf_shift.sdc)

	$(call layout_script,flow/views.tcl,$(HANDOFF_LOGS)/abstract.log,\
	    $(VIEW_SETUP) VIEW_KIND=abstract VIEW_OUT=$(HANDOFF_DIR)/fkf.lef)
	cp $(VIEWS_RESULTS)/6_final.gds $(HANDOFF_DIR)/fkf.gds
	cp $(VIEWS_RESULTS)/6_final.v $(HANDOFF_DIR)/fkf.v

	$(KLAYOUT_PYTHON) scripts/check_abstract.py --lef $(HANDOFF_DIR)/fkf.lef --gds $(HANDOFF_DIR)/fkf.gds \
	    --lib $(HANDOFF_DIR)/fkf_slow.lib --lib $(HANDOFF_DIR)/fkf_fast.lib --netlist $(HANDOFF_DIR)/fkf.v \
	    --arcs $(HANDOFF_DIR)/arcs_slow.txt --arcs $(HANDOFF_DIR)/arcs_fast.txt \
	    $(if $(VIEWS_REFERENCE),--same-as $(VIEWS_REFERENCE))
	$(PROVENANCE) --title "Hand-off views" $(addprefix $(VIEWS_RESULTS)/6_final.,odb spef gds v) \
	    constraints/fkf_func.sdc constraints/fkf_shift.sdc > $(HANDOFF_DIR)/provenance.txt
	cd $(HANDOFF_DIR) && sha1sum $(SMALL_VIEWS) fkf.gds fkf.v fkf_slow.spef fkf_fast.spef >> provenance.txt
	cat $(HANDOFF_DIR)/provenance.txt

# The small views are committed, a folder for each release, and sign-off's
# rebuilt check holds each to the one built here.
VIEWS_COMMITTED := views/1.0
VIEWS_REFERENCE :=

views-commit:
	$(call need,$(addprefix $(HANDOFF_DIR)/,$(SMALL_VIEWS)))
	mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(HANDOFF_DIR)/,$(SMALL_VIEWS)) $(VIEWS_COMMITTED)/

# The abstract check must reject a LEF with clk moved off the edge, a
# TopMetal2 obstruction, no VSS pin, hresp as an input and another height,
# also against the good LEF as the earlier release's, a GDS with a
# TopMetal2 shape (layer 134) outside the outline, a netlist with haddr as
# outputs, a fast Liberty without hsel and a slow one with the setup of
# win_data[0] 5% high.
BAD_VIEWS := $(HANDOFF_DIR)/bad

test-views-check:
	$(call need,$(addprefix $(HANDOFF_DIR)/,fkf.lef fkf.v fkf_slow.lib fkf_fast.lib arcs_slow.txt arcs_fast.txt))
	mkdir -p $(BAD_VIEWS)
	sed -e '/^  PIN clk$$/,/^  END clk$$/s/RECT  0 \([0-9.]*\) 1 /RECT  500 \1 501 /' \
	    -e '/^  PIN VSS$$/,/^  END VSS$$/d' \
	    -e 's/^  OBS$$/&\n    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;/' \
	    -e '/^  PIN hresp$$/,/^  END hresp$$/s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/' \
	    -e 's/^  SIZE \([0-9.]*\) BY \([0-9.]*\) ;$$/  SIZE \1 BY 1500 ;/' \
	    $(HANDOFF_DIR)/fkf.lef > $(BAD_VIEWS)/fkf.lef
	$(KLAYOUT_PYTHON) -c 'import klayout.db as db; layout = db.Layout(); cell = layout.create_cell("fkf"); \
	    cell.shapes(layout.layer(134, 0)).insert(db.DBox(-10, 0, 10, 10)); layout.write("$(BAD_VIEWS)/fkf.gds")'
	sed -e 's/^ input \[11:0\] haddr;$$/ output [11:0] haddr;/' $(HANDOFF_DIR)/fkf.v > $(BAD_VIEWS)/fkf.v
	sed -e '/^    pin("hsel") {$$/,/^    }$$/d' $(HANDOFF_DIR)/fkf_fast.lib > $(BAD_VIEWS)/fkf_fast.lib
	python3 tests/cases/liberty_scale_arc.py $(HANDOFF_DIR)/fkf_slow.lib $(BAD_VIEWS)/fkf_slow.lib \
	    'win_data[0]' setup_rising 1.05
	! $(KLAYOUT_PYTHON) scripts/check_abstract.py --lef $(BAD_VIEWS)/fkf.lef --gds $(BAD_VIEWS)/fkf.gds \
	    --lib $(BAD_VIEWS)/fkf_slow.lib --lib $(BAD_VIEWS)/fkf_fast.lib --netlist $(BAD_VIEWS)/fkf.v \
	    --arcs $(HANDOFF_DIR)/arcs_slow.txt --arcs $(HANDOFF_DIR)/arcs_fast.txt \
	    --same-as $(HANDOFF_DIR)/fkf.lef > $(BAD_VIEWS)/check.txt
	cat $(BAD_VIEWS)/check.txt
	grep -q 'ABSTRACT FAIL: 1 signal pins on the inside (clk)' $(BAD_VIEWS)/check.txt
	grep -q 'ABSTRACT FAIL: no supply pin VSS' $(BAD_VIEWS)/check.txt
	grep -q 'ABSTRACT FAIL: obstruction on TopMetal2' $(BAD_VIEWS)/check.txt
	grep -q 'ABSTRACT FAIL: GDS reaches outside' $(BAD_VIEWS)/check.txt
	grep -q 'ABSTRACT FAIL: GDS draws on TopMetal2' $(BAD_VIEWS)/check.txt
	grep -q 'ABSTRACT FAIL: fkf_fast.lib lacks 1 ports of the LEF (hsel)$$' $(BAD_VIEWS)/check.txt
	grep -q 'ABSTRACT FAIL: 1 ports differ in direction (hresp): LEF input, fkf_slow.lib output, fkf_fast.lib output, fkf.v output$$' \
	    $(BAD_VIEWS)/check.txt
	grep -q 'ABSTRACT FAIL: 12 ports differ in direction (haddr\[0\], .*): LEF input, fkf_slow.lib input, fkf_fast.lib input, fkf.v output$$' \
	    $(BAD_VIEWS)/check.txt
	grep -q 'ABSTRACT FAIL: slow setup win_data\[0\] rise off by [0-9.]* ps, over the [0-9.]* ps limit$$' $(BAD_VIEWS)/check.txt
	grep -q 'ABSTRACT FAIL: slow setup win_data\[0\] fall off by [0-9.]* ps, over the [0-9.]* ps limit$$' $(BAD_VIEWS)/check.txt
	grep -q 'ABSTRACT FAIL: outline 2322.24 x 1500 um differs from 2322.24 x 1451.52 um of ' $(BAD_VIEWS)/check.txt
	grep -q 'ABSTRACT FAIL: 2 pins differ in use, direction or shapes from .* (clk, hresp)$$' $(BAD_VIEWS)/check.txt
	grep -q 'ABSTRACT FAIL: 1 pins of .* missing (VSS)$$' $(BAD_VIEWS)/check.txt
	grep -q 'ABSTRACT CHECK FAIL: ' $(BAD_VIEWS)/check.txt
	@echo "abstract check rejects the bad LEF, GDS, netlist and Liberty files"

# ==========================================================================
# Abstract pin access
# ==========================================================================

# The block is placed as a macro on a test die, with one net from the die
# edge to each signal pin, and the router routes them in detail as the
# chip's router would. The rebuilt abstract is read where there is one,
# else the committed view. The capacity that the router keeps back on each
# layer is taken from the layout flow's settings.
ACCESS_DIR     := $(BUILD)/abstract_access
ACCESS_LEF      = $(firstword $(wildcard $(HANDOFF_DIR)/fkf.lef) $(VIEWS_COMMITTED)/fkf.lef)
ACCESS_ROUTING  = $(shell sed -n 's/^export \(GRT_ADJUST_[A-Z0-9]*\) *?= *\([0-9.]*\)$$/\1=\2/p' flow/config.mk)

# $(1) LEF, $(2) folder of the run and its log
ACCESS_RUN = $(call layout_script,flow/abstract_access.tcl,$(2)/route.log,\
                 ACCESS_LEF=$(1) ACCESS_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(ACCESS_ROUTING))

.PHONY: abstract-access test-abstract-access

abstract-access test-abstract-access: THREADS := 4

# The short log holds the LEF's name and sum, then the script's report.
abstract-access:
	$(call need,$(ACCESS_LEF))
	mkdir -p $(ACCESS_DIR)
	echo "make abstract-access on $(ACCESS_LEF) (sha1 $$(sha1sum < $(ACCESS_LEF) | cut -c 1-40))" \
	    > $(ACCESS_DIR)/access.txt
	status=0; \
	$(call ACCESS_RUN,$(ACCESS_LEF),$(ACCESS_DIR)) || status=1; \
	sed -n '/^Abstract access: /,$$p' $(ACCESS_DIR)/route.log | grep -v '^\[' >> $(ACCESS_DIR)/access.txt; \
	grep -q '^ACCESS CHECK PASS' $(ACCESS_DIR)/access.txt || status=1; \
	cat $(ACCESS_DIR)/access.txt; exit $$status

# The access check must fail on an abstract with clk 500 um inside the
# outline and on one with clk 2 um in from the west edge. The router finds
# no access point to either through the obstruction, so no net is routed.
ACCESS_BAD_CASES := buried recessed

test-abstract-access:
	$(call need,$(ACCESS_LEF))
	@echo "Abstract access: bad inputs made from $(ACCESS_LEF)"
	for case in $(ACCESS_BAD_CASES); do \
	    mkdir -p $(ACCESS_DIR)/$$case && \
	    sed -f tests/cases/abstract_$${case}_pin.sed $(ACCESS_LEF) > $(ACCESS_DIR)/$$case/fkf.lef && \
	    ! cmp -s $(ACCESS_LEF) $(ACCESS_DIR)/$$case/fkf.lef && \
	    ! ( $(call ACCESS_RUN,$(ACCESS_DIR)/$$case/fkf.lef,$(ACCESS_DIR)/$$case) ) > /dev/null && \
	    sed -n '/^Abstract access: /,$$p' $(ACCESS_DIR)/$$case/route.log | grep -v '^\[' && \
	    grep -q 'pin inside the outline, brought out: clk to the west' $(ACCESS_DIR)/$$case/route.log && \
	    grep -q 'ACCESS FAIL: pin access: a block pin has no access point' $(ACCESS_DIR)/$$case/route.log && \
	    grep -Eq 'ACCESS FAIL: [0-9]+ nets unrouted' $(ACCESS_DIR)/$$case/route.log && \
	    grep -q 'ACCESS CHECK FAIL' $(ACCESS_DIR)/$$case/route.log || exit 1; \
	done
	@echo "abstract access check rejects both bad abstracts"

# ==========================================================================
# Reports
# ==========================================================================

# The clock insertion and register file reports of the final layout, each
# under a header that names the files, the sign-off run and the commit that
# it read. Each excerpt leaves out the tool's messages, and the clock
# report's excerpt the SRAM offsets.
# Both read the extraction of the sign-off run, so they follow that run.
REPORTS_DIR := $(BUILD)/reports
SIGNOFF_SPEF_SLOW = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SIGNOFF_SPEF_FAST = $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
CLOCK_OUT   := $(REPORTS_DIR)/clock_insertion
REGFILE_OUT := $(REPORTS_DIR)/regfile
PORTS_OUT   := $(REPORTS_DIR)/stream_ports
SETUP_OUT   := $(REPORTS_DIR)/setup_paths
VIEWS_GRT_LOG     = $(VIEWS_FLOW)/logs/ihp-sg13g2/fkf/base/5_1_grt.log
VIEWS_CONGESTION  = $(VIEWS_FLOW)/reports/ihp-sg13g2/fkf/base/congestion_final.rpt

.PHONY: reports report-clock report-regfile report-ports report-setup

report-clock report-regfile report-ports report-setup: THREADS := 4

# Every report is written before the verdict.
reports:
	status=0; \
	$(MAKE) --no-print-directory report-clock || status=1; \
	$(MAKE) --no-print-directory report-regfile || status=1; \
	$(MAKE) --no-print-directory report-ports || status=1; \
	$(MAKE) --no-print-directory report-setup || status=1; \
	exit $$status

# The ten worst setup paths of each mode at the slow corner, each mode in a
# session of its own.
report-setup:
	$(call need,$(VIEWS_RESULTS)/6_final.odb $(SIGNOFF_SPEF_SLOW))
	mkdir -p $(REPORTS_DIR)
	$(PROVENANCE) --strict --title "Worst setup paths, slow corner" $(VIEWS_RESULTS)/6_final.odb \
	    $(SIGNOFF_SPEF_SLOW) constraints/fkf_func.sdc constraints/fkf_shift.sdc > $(SETUP_OUT).txt
	status=0; \
	for mode in func shift; do \
	    $(call layout_script,scripts/setup_paths.tcl,$(SETUP_OUT)_$$mode.log,\
	        STAGE_ODB=$(VIEWS_RESULTS)/6_final.odb STAGE_SPEF=$(SIGNOFF_SPEF_SLOW) \
	        STAGE_SDC=constraints/fkf_$$mode.sdc PATH_COUNT=10 \
	        SLOW_LIB_FILES="$(SLOW_CELLS) $(SLOW_SRAM)") || status=1; \
	    printf '\nMode %s\n\n' $$mode >> $(SETUP_OUT).txt; \
	    sed -n '/^Wires: /,$$p' $(SETUP_OUT)_$$mode.log | grep -v '^\[' >> $(SETUP_OUT).txt; \
	    grep -q '^SETUP PATHS DONE' $(SETUP_OUT)_$$mode.log || status=1; \
	done; \
	cat $(SETUP_OUT).txt; exit $$status

report-clock: CLOCK_SPEF = $(SIGNOFF_SPEF_SLOW)
report-clock:
	$(call need,$(VIEWS_RESULTS)/6_final.odb $(SIGNOFF_SPEF_SLOW))
	mkdir -p $(REPORTS_DIR)
	$(PROVENANCE) --strict --title "Clock insertion delay, slow corner" $(VIEWS_RESULTS)/6_final.odb \
	    $(SIGNOFF_SPEF_SLOW) constraints/fkf_func.sdc > $(CLOCK_OUT).txt
	status=0; \
	$(call CLOCK_REPORT,$(CLOCK_OUT).log,$(CLOCK_LIMIT_NS),$(VIEWS_RESULTS)/6_final.odb) || status=1; \
	sed -n '/^Wires: /,$$p' $(CLOCK_OUT).log >> $(CLOCK_OUT).txt; \
	grep -v '^\[' $(CLOCK_OUT).txt | sed '/^SRAM  *A_CLK /,/^$$/d' > $(CLOCK_OUT)_excerpt.txt; \
	cat $(CLOCK_OUT).txt; exit $$status

report-regfile: REGFILE_SPEF_SLOW  = $(SIGNOFF_SPEF_SLOW)
report-regfile: REGFILE_SPEF_FAST  = $(SIGNOFF_SPEF_FAST)
# The regions come from the placed stage's DEF. An ECO layout keeps the
# regions of the layout it started from, so it names that DEF.
REGION_SOURCE_DEF ?= $(VIEWS_FLOW)/placed.def

report-regfile: REGFILE_REGION_DEF = $(REGION_SOURCE_DEF)
report-regfile:
	$(call need,$(VIEWS_RESULTS)/6_final.odb $(REGION_SOURCE_DEF) $(VIEWS_GRT_LOG) \
	    $(SIGNOFF_SPEF_SLOW) $(SIGNOFF_SPEF_FAST))
	mkdir -p $(REPORTS_DIR)
	$(PROVENANCE) --strict --title "Register file, slow and fast corners" $(VIEWS_RESULTS)/6_final.odb \
	    $(SIGNOFF_SPEF_SLOW) $(SIGNOFF_SPEF_FAST) \
	    $(REGION_SOURCE_DEF) $(VIEWS_GRT_LOG) $(wildcard $(VIEWS_CONGESTION)) constraints/fkf_func.sdc > $(REGFILE_OUT).txt
	status=0; \
	$(call REGFILE_REPORT,$(REGFILE_OUT).log,$(VIEWS_RESULTS)/6_final.odb,$(VIEWS_GRT_LOG),$(VIEWS_CONGESTION)) \
	    || status=1; \
	sed -n '/^Wires: /,$$p' $(REGFILE_OUT).log >> $(REGFILE_OUT).txt; \
	grep -v '^\[' $(REGFILE_OUT).txt > $(REGFILE_OUT)_excerpt.txt; \
	cat $(REGFILE_OUT).txt; exit $$status

# The stream ports timed against the DMA neighbor's port registers in
# place of the mean reference, in a session for each corner. The
# specification gives the neighbor's arrival at the slow corner only.
NEIGHBOR_SLOW_NS := 2.70
# 2.70 ns scaled by the stream port registers' mean arrival, 1.131 ns fast over 2.612 ns slow on route-9
NEIGHBOR_FAST_NS := 1.17

report-ports:
	$(call need,$(VIEWS_RESULTS)/6_final.odb $(SIGNOFF_SPEF_SLOW) $(SIGNOFF_SPEF_FAST))
	mkdir -p $(REPORTS_DIR)
	$(PROVENANCE) --strict --title "Stream ports against the DMA neighbor, slow and fast corners" \
	    $(VIEWS_RESULTS)/6_final.odb $(SIGNOFF_SPEF_SLOW) $(SIGNOFF_SPEF_FAST) constraints/fkf_func.sdc \
	    > $(PORTS_OUT).txt
	status=0; \
	$(call STREAM_PORTS_REPORT,$(PORTS_OUT)_slow.log,slow,$(NEIGHBOR_SLOW_NS),$(VIEWS_RESULTS)/6_final.odb,$(SIGNOFF_SPEF_SLOW)) \
	    || status=1; \
	$(call STREAM_PORTS_REPORT,$(PORTS_OUT)_fast.log,fast,$(NEIGHBOR_FAST_NS),$(VIEWS_RESULTS)/6_final.odb,$(SIGNOFF_SPEF_FAST)) \
	    || status=1; \
	for corner in slow fast; do \
	    printf '%s corner\n-----------\n\n' "$$(echo $$corner | sed 's/^./\u&/')" >> $(PORTS_OUT).txt; \
	    sed -n '/^Wires: /,$$p' $(PORTS_OUT)_$$corner.log >> $(PORTS_OUT).txt; \
	    grep -q '^STREAM PORTS \(PASS\|FAIL\)' $(PORTS_OUT)_$$corner.log \
	        || echo "STREAM PORTS FAIL: no verdict from the $$corner corner's session" >> $(PORTS_OUT).txt; \
	    echo >> $(PORTS_OUT).txt; \
	done; \
	grep -v '^\[' $(PORTS_OUT).txt > $(PORTS_OUT)_excerpt.txt; \
	cat $(PORTS_OUT).txt; exit $$status

# ==========================================================================
# DEF and netlists of saved stages
# ==========================================================================

$(FLOW_DIR)/floorplan.def: $(RESULTS)/2_floorplan.odb
	$(call layout_script,flow/write_def.tcl,$(LOGS)/write_floorplan_def.log,\
	    STAGE_ODB=$< STAGE_DEF=$@ STAGE_VERILOG=$(FLOW_DIR)/floorplan.v)

$(FLOW_DIR)/global.def: $(RESULTS)/3_3_place_gp.odb
	$(call layout_script,flow/write_def.tcl,$(LOGS)/write_global_def.log,\
	    STAGE_ODB=$< STAGE_DEF=$@ STAGE_VERILOG=$(FLOW_DIR)/global.v)

$(FLOW_DIR)/placed.def: $(RESULTS)/3_6_place_repair_timing.odb
	$(call layout_script,flow/write_def.tcl,$(LOGS)/write_placed_def.log,\
	    STAGE_ODB=$< STAGE_DEF=$@ STAGE_VERILOG=$(FLOW_DIR)/placed.v)

# ==========================================================================
# Checks
# ==========================================================================

# The flow through global placement, held to its constraints, macros,
# supplies and floorplan targets. An SDC name that matches nothing is a
# warning while the SDC is read, so the log is searched for it.
ci-flow: $(FLOW_DIR)/global.def $(FLOW_DIR)/floorplan.def
	$(call layout_script,flow/ci_checks.tcl,$(LOGS)/ci_checks.log,\
	    STAGE_ODB=$(RESULTS)/3_3_place_gp.odb STAGE_SDC=constraints/fkf_func.sdc \
	    SLOW_LIB_FILES="$(SLOW_CELLS) $(SLOW_SRAM)")
	! grep -E 'not found|does nothing' $(LOGS)/ci_checks.log
	grep 'CHECKS:' $(LOGS)/ci_checks.log
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/global.def \
	    --floorplan-def $(FLOW_DIR)/floorplan.def --config flow/config.mk --global-placement

check-floorplan: $(FLOW_DIR)/placed.def $(FLOW_DIR)/floorplan.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def \
	    --floorplan-def $(FLOW_DIR)/floorplan.def --config flow/config.mk

# The floorplan check must reject a layout with u_wm2 unmirrored, a port on
# the north edge and a chain that ends on a synchronizer's first stage.
test-check-floorplan:
	python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def \
	    --floorplan-def tests/cases/bad_floorplan.def --config flow/config.mk \
	    > $(BUILD)/bad_floorplan.txt; test $$? -eq 1
	grep -q 'FAIL: u_wm2 orientation N (expected FS)' $(BUILD)/bad_floorplan.txt
	grep -q 'FAIL: 1 ports on the north edge' $(BUILD)/bad_floorplan.txt
	grep -q "FAIL: chain 7 does not end on a synchronizer's first stage" $(BUILD)/bad_floorplan.txt
	@echo "floorplan check rejects the bad case"

timing: $(RESULTS)/3_6_place_repair_timing.odb
	$(call layout_script,flow/report_timing.tcl,$(REPORTS)/placed_timing.txt,\
	    STAGE_ODB=$< STAGE_SDC=constraints/fkf_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    SLOW_LIB_FILES="$(SLOW_CELLS) $(SLOW_SRAM)")
	grep -E '^(tns|wns|worst slack)' $(REPORTS)/placed_timing.txt

equivalence: $(FLOW_DIR)/global.def
	$(call equivalence,$(FLOW_DIR)/global.v)

# Sign-off's own equivalence check holds the final netlist to the
# synthesized one, so this proof of the synthesized netlist against the RTL
# closes the chain from the RTL to the final netlist.
equivalence-synth: EQ_DIR = $(realpath $(BUILD))/equivalence-synth
equivalence-synth: $(NETLIST)
	$(call equivalence,$(NETLIST))

early: $(FLOW_DIR)/placed.def
	signoff run signoff/fkf.toml --early $(FLOW_DIR)/placed.def

clean-flow:
	rm -rf $(FLOW_DIR)

include scripts/checks.mk
include eco/eco.mk
include eco/metal.mk
include eco/metal_bench.mk
include eco/metal_masks.mk
include eco/bench_guards.mk
include flow/v2.mk
include flow/v3.mk
include eco/mend.mk
include tools/equivalence_2.mk

# ==========================================================================
# Testbench on two lanes
# ==========================================================================

# Sign-off runs the testbench on the default LANES = 1; this runs the same
# twelve runs on LANES = 2.
.PHONY: bench-lanes2
bench-lanes2:
	bash scripts/bench_lanes.sh 2 $(BUILD)/bench_lanes2

# ==========================================================================
# Sign-off
# ==========================================================================

# The whole sign-off of a routed layout: the hand-off views, which sign-off
# holds equal to the committed ones, the sign-off command in full, both
# modes and every corner, then the project's own checks and reports on the
# final stage, and each own check on its bad input. Every step runs before
# the verdict, and the summary names each step's result. make signoff signs
# off release 1.1 (the ECO, below), and make signoff-base release 1.0.
# SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_CONFIG := signoff/fkf.toml
SIGNOFF_LAYOUT := $(RESULTS)/6_final.gds
SIGNOFF_OUT    := $(BUILD)/signoff/full
SIGNOFF_FLAGS  ?=
SIGNOFF_STEPS  := views signoff-command equivalence-synth check-floorplan scan-final xcheck report-clock \
                  report-regfile report-ports report-setup abstract-access test-own-checks test-views-check \
                  test-abstract-access

.PHONY: signoff signoff-base signoff-command scan-final

# $(1) folder of the logs and summary, $(2) steps, $(3) variables of the steps
define signoff_steps
	mkdir -p $(1)
	@rm -f $(1)/summary.txt
	@for step in $(2); do \
	    if $(MAKE) --no-print-directory $$step $(3) > $(1)/$$step.log 2>&1; then \
	        result=PASS; else result=FAIL; fi; \
	    printf '%-22s %s  (%s)\n' $$step $$result $(1)/$$step.log | tee -a $(1)/summary.txt; \
	done
	@! grep -q ' FAIL ' $(1)/summary.txt
endef

signoff-base: $(RESULTS)/6_final.gds $(FLOW_DIR)/placed.def
	$(call signoff_steps,$(BUILD)/signoff,$(SIGNOFF_STEPS),)

signoff-command: $(SIGNOFF_LAYOUT)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)

# Sign-off's design rule check with the kit's extra rules, in a run of its
# own, since it takes over an hour on this die and the configuration's runs
# leave those rules out. Its configuration is the release's with that one
# key set.
DRC_EXTRA_OUT := $(BUILD)/signoff/drc-extra

.PHONY: drc-extra drc-extra-base
drc-extra-base: $(RESULTS)/6_final.gds
	mkdir -p $(BUILD)/drc-extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/fkf.toml > $(BUILD)/drc-extra/fkf.toml
	grep -q '^extra_rules = true$$' $(BUILD)/drc-extra/fkf.toml
	signoff run $(BUILD)/drc-extra/fkf.toml --only drc --out $(DRC_EXTRA_OUT)-base -j $(THREADS)

# Sign-off's release bars, in a run of its own on the signed-off layout,
# with nothing allowed to stay open.
RELEASE_OUT := $(BUILD)/signoff/release

.PHONY: release release-base
release-base: $(RESULTS)/6_final.gds
	signoff run signoff/fkf.toml --release --out $(RELEASE_OUT)-base -j $(THREADS)

scan-final: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(RESULTS)/6_final.v

# ==========================================================================
# Layout picture
# ==========================================================================

# The layout's picture in doc/images: the placed cells coloured by unit over
# the SRAMs and the unit regions. The global route's congestion map of a
# run goes to runs/images under the run's name (PICTURE_RUN), whole and
# over the register file region. The Python must have the klayout module.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PICTURE_RUN    ?= latest
REGFILE_BOX    ?= 500 300 1530 1290

.PHONY: picture congestion-picture
picture: $(FLOW_DIR)/placed.def
	$(KLAYOUT_PYTHON) scripts/placement_picture.py $< doc/images/fkf_placed.png 1000

congestion-picture: $(FLOW_DIR)/placed.def
	mkdir -p runs/images
	$(KLAYOUT_PYTHON) scripts/congestion_picture.py $(CONGESTION_REPORT) $< \
	    runs/images/congestion_$(PICTURE_RUN).png 900 $(if $(wildcard $(CONGESTION_REPORT)),,--none)
	$(KLAYOUT_PYTHON) scripts/congestion_picture.py $(CONGESTION_REPORT) $< \
	    runs/images/congestion_$(PICTURE_RUN)_region.png 700 --box $(REGFILE_BOX) \
	    $(if $(wildcard $(CONGESTION_REPORT)),,--none)

# ==========================================================================
# Release 1.1 sign-off
# ==========================================================================

# Release 1.1 is the ECO of eco/eco.mk on the routed 1.0 layout. Its views,
# sign-off run, reports and checks use the same steps as 1.0, pointed at the
# ECO's layout and folders, and two steps of its own: the 1.0 layout that
# the ECO starts from must be exactly the released one, and the scan and
# four-state checks read the 1.1 netlist and RTL.
ECO_FLOW    ?= $(BUILD)/eco/flow
ECO_RESULTS ?= $(ECO_FLOW)/results/ihp-sg13g2/fkf/base

BASE_DEF_SHA1 := 29d0ce1a4f685f2930a9fb6a1d1840841ca58420

ECO_SIGNOFF_VARS = SIGNOFF_CONFIG=signoff/fkf_eco.toml SIGNOFF_LAYOUT=$(ECO_RESULTS)/6_final.gds \
                   SIGNOFF_OUT=$(BUILD)/signoff/eco VIEWS_FLOW=$(ECO_FLOW) HANDOFF_DIR=$(ECO_DIR)/views \
                   VIEWS_COMMITTED=views/1.1 VIEWS_REFERENCE=views/1.0/fkf.lef REPORTS_DIR=$(ECO_DIR)/reports \
                   ACCESS_DIR=$(ECO_DIR)/abstract_access REGION_SOURCE_DEF=$(FLOW_DIR)/placed.def \
                   VIEWS_GRT_LOG=$(ECO_CONGESTION)/global_route.log VIEWS_CONGESTION=$(ECO_CONGESTION)/congestion.rpt
SIGNOFF_STEPS_ECO := base-layout views views-compare-eco signoff-command eco-equivalence-synth eco-scan-shift eco-xcheck \
                     eco-vectors eco-unit eco-mutants report-clock eco-congestion report-regfile report-ports report-setup \
                     abstract-access eco-spares-trial test-base-layout test-own-checks test-views-check \
                     test-views-compare test-abstract-access test-eco-vectors test-eco-mutants test-eco-spares

.PHONY: base-layout test-base-layout eco-xcheck eco-congestion views-eco views-commit-eco

# The ECO's incremental route prints no congestion table, so the finished
# layout is routed globally once more, in a session that saves nothing, for
# the register file report.
ECO_CONGESTION := $(ECO_DIR)/congestion

eco-congestion: $(ECO_RESULTS)/6_final.gds $(FLOW_DIR)/placed.def
	mkdir -p $(ECO_CONGESTION)
	$(call layout_script,scripts/global_congestion.tcl,$(ECO_CONGESTION)/global_route.log,\
	    STAGE_ODB=$(ECO_RESULTS)/6_final.odb CONGESTION_REPORT=$(ECO_CONGESTION)/congestion.rpt $(ACCESS_ROUTING))
	grep -q '^GLOBAL CONGESTION DONE' $(ECO_CONGESTION)/global_route.log
	grep '^Total ' $(ECO_CONGESTION)/global_route.log | tail -1

# The 1.0 layout as released: its DEF, rebuilt from this checkout, must
# equal route-9's byte for byte.
base-layout: $(RESULTS)/6_final.gds
	@echo "1.0 DEF $(RESULTS)/6_final.def: sha1 $$(sha1sum < $(RESULTS)/6_final.def | cut -c 1-40)"
	test "$$(sha1sum < $(RESULTS)/6_final.def | cut -c 1-40)" = $(BASE_DEF_SHA1)

# The comparison must fail against another sum.
test-base-layout: $(RESULTS)/6_final.gds
	! $(MAKE) --no-print-directory base-layout BASE_DEF_SHA1=0000000000000000000000000000000000000000
	@echo "the 1.0 layout check rejects another sum"

signoff-eco: $(ECO_RESULTS)/6_final.gds $(RESULTS)/6_final.gds
	$(call signoff_steps,$(BUILD)/signoff/eco-steps,$(SIGNOFF_STEPS_ECO),$(ECO_SIGNOFF_VARS))

views-eco: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views $(ECO_SIGNOFF_VARS)

views-commit-eco:
	$(MAKE) --no-print-directory views-commit $(ECO_SIGNOFF_VARS)

# The reports of the 1.1 layout, on the extraction of its sign-off run
.PHONY: reports-eco
reports-eco: eco-congestion
	$(MAKE) --no-print-directory reports $(ECO_SIGNOFF_VARS)

eco-xcheck: $(ECO_NETLIST)
	status=0; \
	$(call xcheck,$(ECO_DIR)/checks/xcheck_rtl,$(ECO_RTL_FILES)) || status=1; \
	$(call xcheck,$(ECO_DIR)/checks/xcheck_synth,$(ECO_NETLIST)) || status=1; \
	exit $$status

drc-extra-eco: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_DIR)/drc-extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/fkf_eco.toml > $(ECO_DIR)/drc-extra/fkf_eco.toml
	grep -q '^extra_rules = true$$' $(ECO_DIR)/drc-extra/fkf_eco.toml
	signoff run $(ECO_DIR)/drc-extra/fkf_eco.toml --only drc --out $(DRC_EXTRA_OUT)-eco -j $(THREADS)

release-eco: $(ECO_RESULTS)/6_final.gds
	signoff run signoff/fkf_eco.toml --release --out $(RELEASE_OUT)-eco -j $(THREADS)

# The arcs of the 1.1 models against those of 1.0, a corner at a time, for
# the integration notes. The comparison must fail on a model that lost the
# tables of a port.
.PHONY: views-compare-eco test-views-compare
views-compare-eco:
	$(call need,$(addprefix $(ECO_DIR)/views/,fkf_slow.lib fkf_fast.lib))
	status=0; \
	for corner in slow fast; do \
	    python3 scripts/compare_liberty.py --before views/1.0/fkf_$$corner.lib \
	        --after $(ECO_DIR)/views/fkf_$$corner.lib || status=1; \
	done; exit $$status

test-views-compare:
	mkdir -p $(ECO_DIR)/bad_views
	sed -e '/^    pin("hsel") {$$/,/^    }$$/d' views/1.0/fkf_fast.lib > $(ECO_DIR)/bad_views/fkf_fast.lib
	! python3 scripts/compare_liberty.py --before views/1.0/fkf_fast.lib \
	    --after $(ECO_DIR)/bad_views/fkf_fast.lib > $(ECO_DIR)/bad_views/compare.txt
	grep -q '^COMPARE FAIL: [0-9]* tables only before, first (.hsel.' $(ECO_DIR)/bad_views/compare.txt
	@echo "model comparison rejects a model without hsel"

# ==========================================================================
# Release 1.2 sign-off
# ==========================================================================

# Release 1.2 is the metal-only ECO of eco/metal.mk on the routed 1.1
# layout. Its steps are those of 1.1 pointed at the 1.2 layout, sources and
# folders, with checks that 1.0 and 1.1 rebuild exactly and that the change
# stays in the metal and via masks.
ECO_DEF_SHA1 := 98ed1c41868d75dad62b3c0c258c5e8e64276acc

METAL_SIGNOFF_VARS = SIGNOFF_CONFIG=signoff/fkf_metal.toml SIGNOFF_LAYOUT=$(METAL_RESULTS)/6_final.gds \
                     SIGNOFF_OUT=$(BUILD)/signoff/metal VIEWS_FLOW=$(METAL_FLOW) HANDOFF_DIR=$(METAL_DIR)/views \
                     VIEWS_COMMITTED=views/1.2 VIEWS_REFERENCE=views/1.1/fkf.lef REPORTS_DIR=$(METAL_DIR)/reports \
                     ACCESS_DIR=$(METAL_DIR)/abstract_access REGION_SOURCE_DEF=$(FLOW_DIR)/placed.def \
                     VIEWS_GRT_LOG=$(METAL_CONGESTION)/global_route.log VIEWS_CONGESTION=$(METAL_CONGESTION)/congestion.rpt
SIGNOFF_STEPS_METAL := base-layout eco-layout views views-compare-metal signoff-command metal-equivalence-synth \
                       metal-scan-shift metal-xcheck metal-vectors metal-unit metal-mutants metal-masks report-clock \
                       metal-congestion report-regfile report-ports report-setup abstract-access test-base-layout \
                       test-eco-layout test-own-checks test-views-check test-views-compare test-abstract-access \
                       test-metal-vectors test-metal-mutants test-metal-step test-metal-masks

.PHONY: signoff-metal release-metal drc-extra-metal eco-layout test-eco-layout metal-scan-shift metal-xcheck \
        metal-congestion views-metal views-commit-metal reports-metal views-compare-metal

# The 1.1 layout as released: its DEF, rebuilt from this checkout, must
# equal eco-7's byte for byte.
eco-layout: $(ECO_RESULTS)/6_final.gds
	@echo "1.1 DEF $(ECO_RESULTS)/6_final.def: sha1 $$(sha1sum < $(ECO_RESULTS)/6_final.def | cut -c 1-40)"
	test "$$(sha1sum < $(ECO_RESULTS)/6_final.def | cut -c 1-40)" = $(ECO_DEF_SHA1)

test-eco-layout: $(ECO_RESULTS)/6_final.gds
	! $(MAKE) --no-print-directory eco-layout ECO_DEF_SHA1=0000000000000000000000000000000000000000
	@echo "the 1.1 layout check rejects another sum"

.PHONY: metal-layout test-metal-layout

# The 1.2 layout as released: its DEF, rebuilt from this checkout, must
# equal metal-2's byte for byte.
METAL_DEF_SHA1 := 66272572add0db544dd85e060e6cdca3f2ebe283

metal-layout: $(METAL_RESULTS)/6_final.gds
	@echo "1.2 DEF $(METAL_RESULTS)/6_final.def: sha1 $$(sha1sum < $(METAL_RESULTS)/6_final.def | cut -c 1-40)"
	test "$$(sha1sum < $(METAL_RESULTS)/6_final.def | cut -c 1-40)" = $(METAL_DEF_SHA1)

test-metal-layout: $(METAL_RESULTS)/6_final.gds
	! $(MAKE) --no-print-directory metal-layout METAL_DEF_SHA1=0000000000000000000000000000000000000000
	@echo "the 1.2 layout check rejects another sum"

signoff-metal: $(METAL_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds $(RESULTS)/6_final.gds
	$(call signoff_steps,$(BUILD)/signoff/metal-steps,$(SIGNOFF_STEPS_METAL),$(METAL_SIGNOFF_VARS))

release-metal: $(METAL_RESULTS)/6_final.gds
	signoff run signoff/fkf_metal.toml --release --out $(RELEASE_OUT) -j $(THREADS)

drc-extra-metal: $(METAL_RESULTS)/6_final.gds
	mkdir -p $(METAL_DIR)/drc-extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/fkf_metal.toml > $(METAL_DIR)/drc-extra/fkf_metal.toml
	grep -q '^extra_rules = true$$' $(METAL_DIR)/drc-extra/fkf_metal.toml
	signoff run $(METAL_DIR)/drc-extra/fkf_metal.toml --only drc --out $(DRC_EXTRA_OUT) -j $(THREADS)

metal-scan-shift: $(METAL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(METAL_RESULTS)/6_final.v \
	    SCAN_CHAIN_LOG=$(METAL_LOGS)/metal_4_scan.log CHECKS_DIR=$(METAL_DIR)/checks

metal-xcheck: $(METAL_NETLIST)
	status=0; \
	$(call xcheck,$(METAL_DIR)/checks/xcheck_rtl,$(METAL_RTL_FILES)) || status=1; \
	$(call xcheck,$(METAL_DIR)/checks/xcheck_synth,$(METAL_NETLIST)) || status=1; \
	exit $$status

# The finished layout routed globally once more, in a session that saves
# nothing, for the register file report
METAL_CONGESTION := $(METAL_DIR)/congestion

metal-congestion: $(METAL_RESULTS)/6_final.gds $(FLOW_DIR)/placed.def
	mkdir -p $(METAL_CONGESTION)
	$(call layout_script,scripts/global_congestion.tcl,$(METAL_CONGESTION)/global_route.log,\
	    STAGE_ODB=$(METAL_RESULTS)/6_final.odb CONGESTION_REPORT=$(METAL_CONGESTION)/congestion.rpt $(ACCESS_ROUTING))
	grep -q '^GLOBAL CONGESTION DONE' $(METAL_CONGESTION)/global_route.log
	grep '^Total ' $(METAL_CONGESTION)/global_route.log | tail -1

views-metal: $(METAL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views $(METAL_SIGNOFF_VARS)

views-commit-metal:
	$(MAKE) --no-print-directory views-commit $(METAL_SIGNOFF_VARS)

reports-metal: metal-congestion
	$(MAKE) --no-print-directory reports $(METAL_SIGNOFF_VARS)

# The 1.2 abstract must equal 1.1's byte for byte, and the arcs of the 1.2
# models are compared with those of 1.1, a corner at a time.
views-compare-metal:
	$(call need,$(addprefix $(METAL_DIR)/views/,fkf.lef fkf_slow.lib fkf_fast.lib))
	status=0; \
	cmp views/1.1/fkf.lef $(METAL_DIR)/views/fkf.lef && echo "LEF equal to views/1.1/fkf.lef" || status=1; \
	for corner in slow fast; do \
	    python3 scripts/compare_liberty.py --before views/1.1/fkf_$$corner.lib \
	        --after $(METAL_DIR)/views/fkf_$$corner.lib || status=1; \
	done; exit $$status

# ==========================================================================
# Power table
# ==========================================================================

# Sign-off's power check alone on a layout (POWER_CONFIG), then the table
# of its result by group, unit and register group. The register clock pin
# power comes from a second timing session with the registers' data pins
# held still.
POWER_CONFIG ?= signoff/fkf_metal.toml
POWER_RUN    ?= $(BUILD)/signoff/power-metal
POWER_TABLE  ?= $(BUILD)/reports/power_table.txt
OPENROAD     ?= openroad
TYP_CELLS    := $(VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

POWER_FLOW   ?= $(METAL_FLOW)

.PHONY: power-run power-table

power-table: SIGNOFF_OUT = $(POWER_RUN)
power-table: VIEWS_FLOW = $(POWER_FLOW)

power-run:
	signoff run $(POWER_CONFIG) --only power --out $(POWER_RUN) -j $(THREADS)

power-table:
	$(call need,$(addprefix $(POWER_RUN)/,power/instances.tsv power/ports.sdc power/macro0.lib \
	    activity/activity.tcl layout/final.odb layout/final.v parasitics/typ_1p20V_25C.spef))
	mkdir -p $(dir $(POWER_TABLE))
	POWER_LIBS="$(TYP_CELLS) $(POWER_RUN)/power/macro0.lib" POWER_ODB=$(POWER_RUN)/layout/final.odb \
	    POWER_SPEF=$(POWER_RUN)/parasitics/typ_1p20V_25C.spef POWER_SDC=$(POWER_RUN)/power/ports.sdc \
	    POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl POWER_OUT=$(POWER_RUN)/power_split.tsv \
	    $(OPENROAD) -no_splash -exit -threads 2 scripts/power_split.tcl > $(POWER_RUN)/power_split.log 2>&1 \
	    || (tail -20 $(POWER_RUN)/power_split.log; exit 1)
	grep -q '^POWER SPLIT DONE' $(POWER_RUN)/power_split.log
	$(PROVENANCE) --title "Power by group, unit and register group, typical corner" \
	    $(addprefix $(POWER_RUN)/,power/instances.tsv activity/activity.tcl layout/final.v) > $(POWER_TABLE)
	python3 scripts/power_table.py --instances $(POWER_RUN)/power/instances.tsv \
	    --split $(POWER_RUN)/power_split.tsv --activity $(POWER_RUN)/activity/activity.tcl \
	    --netlist $(POWER_RUN)/layout/final.v --title "Sign-off power check of $(POWER_CONFIG)" >> $(POWER_TABLE)
	grep -q '^POWER TABLE DONE' $(POWER_TABLE)
	cat $(POWER_TABLE) | head -40

# The table must refuse a register split that lacks a register.
.PHONY: test-power-table
test-power-table:
	$(call need,$(POWER_RUN)/power_split.tsv)
	sed '2d' $(POWER_RUN)/power_split.tsv > $(POWER_RUN)/power_split_bad.tsv
	! python3 scripts/power_table.py --instances $(POWER_RUN)/power/instances.tsv \
	    --split $(POWER_RUN)/power_split_bad.tsv --activity $(POWER_RUN)/activity/activity.tcl \
	    --netlist $(POWER_RUN)/layout/final.v --title bad > $(POWER_RUN)/power_table_bad.txt
	grep -q '^POWER TABLE FAIL: register .* is not in ' $(POWER_RUN)/power_table_bad.txt
	@echo "power table rejects a split without one register"
