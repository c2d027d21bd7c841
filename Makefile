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

.PHONY: all ci synth floorplan place groute-trial equiv early check-floorplan check-vt bench function model clean FORCE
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

# sign-off's function checks: lock, design, bench and mutants
FUNCTION_CHECKS ?= lock,design,bench,mutants
function:
	signoff run signoff/$(TOP).toml --only $(FUNCTION_CHECKS) --out build/signoff/function -j 8

# protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	scripts/run_models --mutants

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR)

FORCE:
