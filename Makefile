include tools/tools.mk

TOP = cc_engine
PARAMETERS = NUM_BANKS=6
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DONT_USE_CELLS = $(shell sed -n 's/^override export DONT_USE_CELLS *= *//p' flow/config.mk)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

STAMPS = build/stamps
SYNTH_DIR = build/synth
FLOW_DIR = build/flow
RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/base
REPORTS = $(FLOW_DIR)/reports/asap7/$(TOP)/base
EQUIV_DIR = build/equivalence
NETLIST = $(SYNTH_DIR)/$(TOP).v
PLACED_DEF = $(RESULTS)/3_place.def
PLACED_NETLIST = $(RESULTS)/3_place.v
EQUIV_LIBS = $(foreach vt,L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

FLOOR_SCRIPTS = flow/config.mk flow/rc.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/place_repair.tcl flow/place_checks.tcl
CTS_SCRIPTS = flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_report.tcl flow/scan_reorder.tcl
ROUTE_SCRIPTS = flow/fastroute.tcl flow/groute_repair.tcl flow/hold_repair.tcl
FINISH_SCRIPTS = flow/final_checks.tcl flow/clock_report.tcl flow/picture.tcl
FINAL_DEF = $(RESULTS)/6_final.def
FINAL_GDS = $(RESULTS)/6_final.gds
FINAL_NETLIST = $(RESULTS)/6_final.v
ECO_RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/eco
ECO_SPEF ?= $(RESULTS)/6_final.spef

.PHONY: all ci synth floorplan place groute-trial cts route finish eco signoff final-checks equiv early check-floorplan check-vt bench bench-4state function model clean FORCE
.DELETE_ON_ERROR:
all: check-floorplan equiv early check-vt

# continuous integration: the function checks, then the flow through placement
ci: tools-present function synth floorplan place equiv early check-floorplan check-vt

# A stage runs again when the content of its inputs changes: each stamp holds
# a digest of its inputs and is rewritten only when that digest differs. A
# stage whose input is another's stamp takes that stage as order-only.
define digest
$(file >$@.text,$(1))
@{ sha256sum $(filter-out FORCE,$^) | sed 's/ .*//'; cat $@.text; } | sha256sum > $@.new
@rm -f $@.text
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
$(shell mkdir -p $(STAMPS))

$(STAMPS)/synth.sha: $(RTL) tools/synth.tcl constraints/flow.sdc flow/config.mk FORCE
	$(call digest,$(SYNTH) $(TOP) $(PARAMETERS))
$(STAMPS)/floorplan.sha: $(NETLIST) constraints/flow.sdc $(FLOOR_SCRIPTS) FORCE
	$(call digest,$(FLOW))
$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha $(PLACE_SCRIPTS) FORCE
	$(call digest,$(FLOW))
$(STAMPS)/groute-trial.sha: $(STAMPS)/place.sha flow/groute_trial.tcl flow/picture.tcl FORCE
	$(call digest,$(LAYOUT))
$(STAMPS)/cts.sha: $(STAMPS)/place.sha $(CTS_SCRIPTS) FORCE
	$(call digest,$(FLOW))
$(STAMPS)/route.sha: $(STAMPS)/cts.sha $(ROUTE_SCRIPTS) FORCE
	$(call digest,$(FLOW))
$(STAMPS)/finish.sha: $(STAMPS)/route.sha $(FINISH_SCRIPTS) FORCE
	$(call digest,$(FLOW))
$(STAMPS)/eco.sha: $(STAMPS)/finish.sha flow/eco.tcl flow/hold_repair.tcl FORCE
	$(call digest,$(FLOW) $(ECO_SPEF))
$(STAMPS)/equivalence.sha: $(PLACED_NETLIST) $(RTL) tools/tools.mk FORCE
	$(call digest,$(PARAMETERS))
$(STAMPS)/early.sha: $(PLACED_DEF) constraints/flow.sdc constraints/func.sdc constraints/shift.sdc $(wildcard signoff/*) FORCE
	$(call digest)
$(STAMPS)/check-floorplan.sha: $(PLACED_DEF) scripts/check_floorplan flow/config.mk FORCE
	$(call digest)

# synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/stages
	$(SYNTH) $@ $(SYNTH_DIR) $(SYNTH_DIR)/stages constraints/flow.sdc $(TOP) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|SLVT" $(SYNTH_DIR)/synth.log $(SYNTH_DIR)/synth_vt.txt

# floorplan, with the scan swap
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	rm -rf $(FLOW_DIR) && mkdir -p $(FLOW_DIR)
	$(FLOW) do-yosys do-1_synth do-floorplan > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }
	@! $(UNMATCHED) $(FLOW_DIR)/floorplan.log || { echo "the constraints name objects that the netlist lacks"; exit 1; }

# placement, with the scan chains
place: $(PLACED_DEF)
$(PLACED_DEF) $(PLACED_NETLIST): $(STAMPS)/place.sha | $(RESULTS)/2_floorplan.odb
	$(FLOW) do-place > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	@cat $(REPORTS)/3_place_clocks.rpt

# trial global route of the placed design, and its picture
groute-trial: $(RESULTS)/groute_trial.def
$(RESULTS)/groute_trial.def: $(STAMPS)/groute-trial.sha | $(PLACED_DEF)
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT) flow/groute_trial.tcl > $(FLOW_DIR)/groute_trial.log 2>&1 || { tail -20 $(FLOW_DIR)/groute_trial.log; exit 1; }
	@grep -A12 "Final congestion report" $(FLOW_DIR)/groute_trial.log
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PLACED_DEF) PICTURE=runs/cc_engine_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# clock tree, SRAM clocks and the repair at both corners
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha | $(PLACED_DEF)
	$(FLOW) do-cts > $(FLOW_DIR)/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }
	@cat $(REPORTS)/4_cts_repair.rpt

# global and detailed routing, with fill cells
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route.sha | $(RESULTS)/4_cts.odb
	$(FLOW) do-route > $(FLOW_DIR)/route.log 2>&1 || { tail -20 $(FLOW_DIR)/route.log; exit 1; }
	@grep -h "GRT-0096" -A12 $(FLOW_DIR)/logs/asap7/$(TOP)/base/5_1_grt.log | tail -13

# final report, DEF and GDS of the routed design
finish: $(FINAL_GDS)
$(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST): $(STAMPS)/finish.sha | $(RESULTS)/5_route.odb
	$(FLOW) do-finish > $(FLOW_DIR)/finish.log 2>&1 || { tail -20 $(FLOW_DIR)/finish.log; exit 1; }
	$(FLOW) do-gds > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@cat $(REPORTS)/6_timing.rpt

# ECO on the routed database: repair on its extracted wires, route the
# touched nets again, then the final report and GDS of the patched layout
eco: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v: $(STAMPS)/eco.sha | $(FINAL_GDS)
	ECO_SOURCE=$(RESULTS) ECO_SPEF=$(ECO_SPEF) $(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco.tcl \
		> $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
	$(FLOW) FLOW_VARIANT=eco do-6_report do-gds > $(FLOW_DIR)/eco_finish.log 2>&1 || { tail -20 $(FLOW_DIR)/eco_finish.log; exit 1; }
	@cat $(FLOW_DIR)/reports/asap7/$(TOP)/eco/7_eco.rpt $(FLOW_DIR)/reports/asap7/$(TOP)/eco/6_timing.rpt
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE=runs/cc_engine_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture_routed.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE=runs/cc_engine_small.png PICTURE_WIDTH=640 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture_small.log 2>&1

# The whole sign-off: the layout from a clean checkout through the ECO, the
# sign-off command with its log under build/signoff, then the project's own
# checks on the final layout. Every part runs, and any failure fails the
# target.
signoff: $(ECO_RESULTS)/6_final.gds
	mkdir -p build/signoff
	signoff run signoff/$(TOP).toml --out build/signoff/full -j 8 > build/signoff/full.log 2>&1; \
		status=$$?; tail -1 build/signoff/full.log; \
		$(MAKE) --no-print-directory -k final-checks || status=1; \
		exit $$status

final-checks: $(ECO_RESULTS)/6_final.gds
	python3 scripts/check_floorplan --def $(ECO_RESULTS)/6_final.def --config flow/config.mk --lef-dir $(PLATFORM_DIR)/lef
	python3 scripts/check_vt $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v STITCH_LOG= SCAN_ORDER=$(REPORTS)/4_scan_chains.txt
	$(MAKE) --no-print-directory xprop
	CLOCK_SPEF_SS=$(ECO_RESULTS)/6_final.spef CLOCK_SPEF_FF=$(ECO_RESULTS)/6_final.spef \
		$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO_RESULTS)/6_final.def

# equivalence of the placed netlist with the RTL
equiv: $(EQUIV_DIR)/report.json
$(EQUIV_DIR)/report.json: $(STAMPS)/equivalence.sha
	$(EQUIV_RECIPE)

# sign-off's early checks on the placed design
early: $(STAMPS)/early.done
$(STAMPS)/early.done: $(STAMPS)/early.sha
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)
	touch $@

# floorplan and scan targets
check-floorplan: $(STAMPS)/check-floorplan.done
$(STAMPS)/check-floorplan.done: $(STAMPS)/check-floorplan.sha
	python3 scripts/check_floorplan --def $(PLACED_DEF) --config flow/config.mk --lef-dir $(PLATFORM_DIR)/lef
	touch $@

# threshold-voltage mix of the placed design
check-vt: $(PLACED_DEF)
	python3 scripts/check_vt $(PLACED_DEF)

# the testbench on the RTL, every run, in the simulator that sign-off uses
bench:
	scripts/run_bench

# the same runs in the four-state simulator
bench-4state:
	BENCH_BUILD=$(CURDIR)/build/tb4 BENCH_SIMULATOR='$(SIMULATE)' scripts/run_bench

# sign-off's function checks: lock, design, bench, coverage and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function:
	signoff run signoff/$(TOP).toml --only $(FUNCTION_CHECKS) --out build/signoff/function -j 8

# protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	scripts/run_models --mutants

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR)

FORCE:

# the project's own checks: scan shift, unknown outputs, clock tree
# Each takes another input by make variable, for example
# SCAN_NETLIST=build/flow/results/asap7/cc_engine/base/6_final.v. The scan
# shift compares the chains with the stitch's lengths (STITCH_LOG) and, after
# the clock tree, with the written order (SCAN_ORDER).
CHECKS_DIR = build/checks
SCAN_NETLIST ?= $(PLACED_NETLIST)
STITCH_LOG ?= $(FLOW_DIR)/logs/asap7/$(TOP)/base/3_3_place_gp.log
SCAN_ORDER ?=
XPROP_PATCH ?=
CLOCK_DEF ?= $(RESULTS)/4_cts.def
CLOCK_SDC ?= constraints/func.sdc
.PHONY: scan-shift xprop clock-report

# scan shift through every chain of a stitched netlist
scan-shift:
	python3 scripts/scan_shift --netlist $(SCAN_NETLIST) --simulator '$(SIMULATE)' \
		--liberty-dir $(PLATFORM_DIR)/lib/NLDM --sram-model model/fakeram_256x64.sv \
		--bench tests/scan_shift_tb.sv $(if $(STITCH_LOG),--stitch-log $(STITCH_LOG)) $(if $(SCAN_ORDER),--order $(SCAN_ORDER)) \
		--work $(CHECKS_DIR)/scan_shift

# no unknown control output after reset, four-state RTL simulation
xprop:
	scripts/xprop_check --simulator '$(SIMULATE)' $(if $(XPROP_PATCH),--patch $(XPROP_PATCH)) \
		--work $(CHECKS_DIR)/xprop

# clock insertion delay and skew per corner, SRAM clock lead
clock-report:
	rm -rf $(CHECKS_DIR)/clock_report && mkdir -p $(CHECKS_DIR)/clock_report
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC=$(CLOCK_SDC) CLOCK_WORK=$(CHECKS_DIR)/clock_report PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -exit -no_init -threads 4 scripts/clock_report.tcl > $(CHECKS_DIR)/clock_report/openroad.log 2>&1; \
		status=$$?; report=$(CHECKS_DIR)/clock_report/report.txt; \
		if [ -f $$report ]; then cat $$report; else tail -5 $(CHECKS_DIR)/clock_report/openroad.log; \
		echo "clock_report: FAIL (no report written)"; status=1; fi; exit $$status

# the clock report's failing case: the stock tree with the SRAMs left on clk
$(CHECKS_DIR)/stock_tree/stock_tree.def: tests/cases/clock_report_stock_tree.tcl
	mkdir -p $(@D)
	IN_DEF=$(PLACED_DEF) OUT_DEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -exit -no_init -threads 4 $< > $(@D)/build.log 2>&1 || { tail -5 $(@D)/build.log; exit 1; }

# hand-off views of the routed block, for each revision
# The views of a revision are read from its final database as it stands, that
# of its ECO unless VIEW_RESULTS names another, and the layout is never rebuilt
# for them: a missing file of the final stage fails the target, and so does one
# that changes while the views are written. make views builds both revisions,
# make views REVISION=base (or views-base, views-drop) one of them.
REVISION ?= base
FINAL_RESULTS_base = $(FLOW_DIR)/results/asap7/$(TOP)/eco
FINAL_RESULTS_drop = $(FLOW_DIR)/results/asap7/$(TOP)/drop_eco
VIEWS_DIR = build/views/$(REVISION)
VIEW_SDC = $(VIEWS_DIR)/func_liberty.sdc
VIEW_RESULTS ?= $(FINAL_RESULTS_$(REVISION))
VIEW_CONSTRAINTS ?= constraints
VIEW_CHAINS = $(VIEWS_DIR)/$(TOP)_scan_chains.txt
VIEW_ODB = $(VIEW_RESULTS)/6_final.odb
VIEW_GDS = $(VIEW_RESULTS)/6_final.gds
VIEW_SPEF = $(VIEW_RESULTS)/6_final.spef
view_libs = $(foreach vt,L SL,$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
VIEW_PLATFORM_LEFS = $(foreach lef,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef,$(PLATFORM_DIR)/lef/$(lef))
VIEW_ENV = VIEWS_DIR=$(VIEWS_DIR) TOP=$(TOP) VIEW_ODB=$(VIEW_ODB) PLATFORM_DIR=$(PLATFORM_DIR)
.PHONY: views views-base views-drop view-revision

# Liberty of one corner in a session of its own: CORNER LIBRARY_CORNER
define view_timing
$(VIEW_ENV) VIEW_STEP=timing VIEW_CORNER=$(1) VIEW_LIBS='$(call view_libs,$(2))' VIEW_SDC=$(VIEW_SDC) $(LAYOUT_VIEWS) flow/views.tcl > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
endef

views: $(addprefix views-,$(if $(filter command line,$(origin REVISION)),$(REVISION),base drop))

views-base views-drop: views-%:
	@$(MAKE) --no-print-directory view-revision REVISION=$*

view-revision:
	@[ -n "$(filter base drop,$(REVISION))" ] || { echo "views: REVISION is base or drop, not '$(REVISION)'"; exit 1; }
	@for file in $(VIEW_ODB) $(VIEW_GDS); do \
		[ -f $$file ] || { echo "views: $$file is missing, the final stage has not run"; exit 1; }; done
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	sha256sum $(VIEW_ODB) $(VIEW_GDS) $(wildcard $(VIEW_SPEF)) > $(VIEWS_DIR)/logs/inputs.sha256

# copies of the layout, the parasitics and the sign-off constraints
	cp $(VIEW_GDS) $(VIEWS_DIR)/$(TOP).gds
	if [ -f $(VIEW_SPEF) ]; then cp $(VIEW_SPEF) $(VIEWS_DIR)/$(TOP).spef; fi
	cp $(VIEW_CONSTRAINTS)/func.sdc $(VIEW_CONSTRAINTS)/shift.sdc $(VIEW_CONSTRAINTS)/flow.sdc $(VIEWS_DIR)

# abstract, netlist, and parasitics where the flow wrote none
	$(VIEW_ENV) VIEW_STEP=layout $(LAYOUT_VIEWS) flow/views.tcl > $(VIEWS_DIR)/logs/layout.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/logs/layout.log; exit 1; }

# scan chain order for test pattern generation, traced on the final database
# and compared with the chains that a shift simulation of the netlist view
# flushes
	SCAN_ODB=$(VIEW_ODB) SCAN_CHAINS=$(VIEW_CHAINS) $(LAYOUT_VIEWS) flow/scan_chains.tcl \
		> $(VIEWS_DIR)/logs/scan_chains.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/scan_chains.log; exit 1; }
	python3 scripts/scan_shift --netlist $(VIEWS_DIR)/$(TOP).v --simulator '$(SIMULATE)' \
		--liberty-dir $(PLATFORM_DIR)/lib/NLDM --sram-model model/fakeram_256x64.sv --bench tests/scan_shift_tb.sv \
		--chain-order $(VIEW_CHAINS) --work build/checks/views_$(REVISION)/scan_shift > $(VIEWS_DIR)/logs/scan_shift.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/logs/scan_shift.log; exit 1; }
	@grep -h "FLW-0983\|^chain order\|^scan_shift" $(VIEWS_DIR)/logs/scan_chains.log $(VIEWS_DIR)/logs/scan_shift.log

# The Liberty views are timed without driving cells, so that no driver on the
# clock ports counts into the arcs of the model.
	{ echo "# Written by make views from $(VIEW_CONSTRAINTS)/func.sdc, with its flow.sdc"; \
	  echo "# inline and its set_driving_cell lines left out, for the Liberty views."; \
	  sed -e '/^source .*flow\.sdc\]$$/{r $(VIEW_CONSTRAINTS)/flow.sdc' -e 'd}' $(VIEW_CONSTRAINTS)/func.sdc \
		| grep -v '^set_driving_cell '; } > $(VIEW_SDC)
	@! grep -v '^ *#' $(VIEW_SDC) | grep -n 'set_driving_cell\|flow\.sdc' \
		|| { echo "views: $(VIEW_SDC) still sources flow.sdc or sets a driving cell"; exit 1; }
	@grep -q '^create_clock .*clk' $(VIEW_SDC) || { echo "views: $(VIEW_SDC) has no clocks"; exit 1; }

# Liberty
	$(call view_timing,slow,SS)
	$(call view_timing,typical,TT)
	$(call view_timing,fast,FF)
	@! $(UNMATCHED) $(foreach corner,slow typical fast,$(VIEWS_DIR)/logs/$(corner).log) \
		|| { echo "views: the constraints name objects that the netlist lacks"; exit 1; }
	@grep -h "FLW-0976" $(foreach corner,slow typical fast,$(VIEWS_DIR)/logs/$(corner).log) | sed 's/^.*FLW-0976\] //' \
		> $(VIEWS_DIR)/logs/crossing.txt
	@[ $$(wc -l < $(VIEWS_DIR)/logs/crossing.txt) -eq 12 ] || { echo "views: crossing slack missing at a corner"; exit 1; }
	@cat $(VIEWS_DIR)/logs/crossing.txt

# read-back
	$(VIEW_ENV) VIEW_STEP=check VIEW_CORNERS='slow typical fast' VIEW_LIBS='$(call view_libs,SS)' \
		VIEW_PLATFORM_LEFS='$(VIEW_PLATFORM_LEFS)' openroad -exit -no_init -threads 4 flow/views.tcl \
		> $(VIEWS_DIR)/logs/check.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/check.log; exit 1; }
	@! grep -m 5 "WARNING.*$(VIEWS_DIR)/" $(VIEWS_DIR)/logs/check.log \
		|| { echo "views: a view reads back with warnings"; exit 1; }
	@grep -h "FLW-097" $(VIEWS_DIR)/logs/check.log
	@sha256sum --check --quiet $(VIEWS_DIR)/logs/inputs.sha256 \
		|| { echo "views: the final database changed while the views were written"; exit 1; }
	@ls -l $(VIEWS_DIR)

# placement by unit, from a revision's final database: the picture goes to
# runs/, the table of where each unit lies to build/pictures
UNIT_PICTURE ?= runs/$(TOP)$(if $(filter drop,$(REVISION)),_drop)_units.png
UNIT_WORK = build/pictures/$(REVISION)
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: unit-picture
unit-picture:
	@[ -f $(VIEW_ODB) ] || { echo "unit-picture: $(VIEW_ODB) is missing, the final stage has not run"; exit 1; }
	rm -rf $(UNIT_WORK) && mkdir -p $(UNIT_WORK)
	MAP_ODB=$(VIEW_ODB) UNIT_MAP=$(UNIT_WORK)/units.txt $(LAYOUT_VIEWS) flow/unit_map.tcl > $(UNIT_WORK)/unit_map.log 2>&1 \
		|| { tail -20 $(UNIT_WORK)/unit_map.log; exit 1; }
	@grep -h "FLW-0990" $(UNIT_WORK)/unit_map.log
	$(PICTURE_PYTHON) flow/unit_picture.py $(UNIT_WORK)/units.txt $(UNIT_PICTURE) > $(UNIT_WORK)/placement.txt \
		|| { cat $(UNIT_WORK)/placement.txt; exit 1; }
	@cat $(UNIT_WORK)/placement.txt
