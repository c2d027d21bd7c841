include tools/tools.mk

TOP = cc_engine
PARAMETERS = NUM_BANKS=6
DROP_SOURCES = build/drop/src
DROP_STAMPS = build/drop/stamps
REHEARSAL_SOURCES = build/rehearsal/src
REHEARSAL_STAMPS = build/rehearsal/stamps
FAST_STAMPS = build/fast/stamps
DROP_FAST_DIR = build/drop_fast
DROP_FAST_STAMPS = build/drop_fast/stamps
BANK7_SOURCES = build/7bank/src
BANK7_STAMPS = build/7bank/stamps
WIDE_SOURCES = build/wide/src
WIDE_STAMPS = build/wide/stamps
BASE_SLOT_DEF = build/wide/slot/base_slot.def
SRAM_MASTER = fakeram_256x64
SRAMS_PER_BANK = 2

# The revision selects the sources, the settings, the layout variant and the
# folders. The base revision is signed off and builds from the checkout. The
# final RTL drop builds from build/drop/src, the base sources with the patches
# of eco/drop applied by drop-sources, and its targets are the base's with the
# prefix drop- (make drop-place), which run this file again with
# REVISION=drop. The speed grade at 1.125 GHz builds the base's sources with
# its own constraints and settings, through the targets with the prefix fast-.
# The seven-bank derivative builds from build/7bank/src, the base sources with
# the patches of eco/7bank applied by 7bank-sources, through the targets with
# the prefix 7bank-, in an outline of its own. The wide derivative builds
# from build/wide/src, the base sources with the patches of eco/wide applied
# by wide-sources, through the targets with the prefix wide-, in the base's
# slot with one fakeram_256x128 a bank. The drop's speed grade at 1.125 GHz
# builds the drop's patched copy with the grade's constraints, from a design
# file that scripts/drop_fast_design makes of the drop's and the grade's,
# through the targets with the prefix drop-fast-.
REVISION ?= base
ifeq ($(REVISION),base)
DESIGN_JSON = design.json
FLOW_CONFIG = flow/config.mk
FLOW_SETTINGS = flow/config.mk
CONSTRAINTS = constraints
VARIANT = base
ECO_VARIANT = eco
UTILIZATION = 50
STAMPS = build/stamps
SYNTH_DIR = build/synth
EQUIV_DIR = build/equivalence
FLOW_LOGS = build/flow
CHECKS_DIR = build/checks
VIEWS_DIR = build/views/base
SIGNOFF_CONFIG = signoff/$(TOP).toml
SIGNOFF_DIR = build/signoff
PICTURES = runs/$(TOP)
EARLY_INPUTS = $(filter-out signoff/$(TOP)_drop.toml signoff/$(TOP)_rehearsal.toml $(FAST_SIGNOFF_FILES) $(BANK7_SIGNOFF_FILES) \
	$(WIDE_SIGNOFF_FILES) $(DROP_FAST_SIGNOFF_FILES),$(wildcard signoff/*))
else ifeq ($(REVISION),drop)
DESIGN_JSON = $(DROP_SOURCES)/design.json
FLOW_CONFIG = flow/drop.mk
FLOW_SETTINGS = flow/config.mk flow/drop.mk
CONSTRAINTS = constraints
VARIANT = drop
ECO_VARIANT = drop_eco
UTILIZATION = 52
STAMPS = $(DROP_STAMPS)
SYNTH_DIR = build/drop/synth
EQUIV_DIR = build/drop/equivalence
FLOW_LOGS = build/drop/logs
CHECKS_DIR = build/drop/checks
VIEWS_DIR = build/views/drop
SIGNOFF_CONFIG = signoff/$(TOP)_drop.toml
SIGNOFF_DIR = build/drop/signoff
PICTURES = runs/$(TOP)_drop
EARLY_INPUTS = $(filter-out signoff/$(TOP).toml signoff/$(TOP)_rehearsal.toml $(FAST_SIGNOFF_FILES) $(BANK7_SIGNOFF_FILES) \
	$(WIDE_SIGNOFF_FILES) $(DROP_FAST_SIGNOFF_FILES),$(wildcard signoff/*)) $(DESIGN_JSON)
$(if $(wildcard $(DESIGN_JSON)),,$(error $(DESIGN_JSON) is missing: make drop-sources writes it))
else ifeq ($(REVISION),fast)
DESIGN_JSON = design_fast.json
FLOW_CONFIG = flow/fast.mk
FLOW_SETTINGS = flow/config.mk flow/fast.mk
CONSTRAINTS = constraints/fast
VARIANT = fast
ECO_VARIANT = fast_eco
UTILIZATION = 50
STAMPS = build/fast/stamps
SYNTH_DIR = build/fast/synth
EQUIV_DIR = build/fast/equivalence
FLOW_LOGS = build/fast/logs
CHECKS_DIR = build/fast/checks
VIEWS_DIR = build/views/fast
SIGNOFF_CONFIG = signoff/$(TOP)_fast.toml
SIGNOFF_DIR = build/fast/signoff
PICTURES = runs/$(TOP)_fast
EARLY_INPUTS = $(FAST_SIGNOFF_FILES) $(wildcard signoff/pending) $(DESIGN_JSON)
else ifeq ($(REVISION),drop_fast)
DESIGN_JSON = $(DROP_FAST_DIR)/design.json
FLOW_CONFIG = flow/drop_fast.mk
FLOW_SETTINGS = flow/config.mk flow/drop.mk flow/drop_fast.mk
CONSTRAINTS = constraints/fast
VARIANT = drop_fast
ECO_VARIANT = drop_fast_eco
UTILIZATION = 53
STAMPS = $(DROP_FAST_STAMPS)
SYNTH_DIR = build/drop_fast/synth
EQUIV_DIR = build/drop_fast/equivalence
FLOW_LOGS = build/drop_fast/logs
CHECKS_DIR = build/drop_fast/checks
VIEWS_DIR = build/views/drop_fast
SIGNOFF_CONFIG = signoff/$(TOP)_drop_fast.toml
SIGNOFF_DIR = build/drop_fast/signoff
PICTURES = runs/$(TOP)_drop_fast
EARLY_INPUTS = $(DROP_FAST_SIGNOFF_FILES) $(wildcard signoff/pending) $(DESIGN_JSON)
$(if $(wildcard $(DESIGN_JSON)),,$(error $(DESIGN_JSON) is missing: make drop-fast-sources writes it))
else ifeq ($(REVISION),7bank)
# flow/7bank.mk names the SRAM arrangement that the derivative is built with,
# bank 6's pair on the east edge (east) or its mirror image (west). Make
# SRAM_ARRANGEMENT=<the other> builds the other in a layout variant of its
# own (7bank_west or 7bank_east), from the same netlist, so that both can be
# taken to placement and global route side by side.
PARAMETERS = NUM_BANKS=7
BANK7_ARRANGEMENT := $(shell sed -n 's/^export SRAM_ARRANGEMENT *?= *//p' flow/7bank.mk)
SRAM_ARRANGEMENT ?= $(BANK7_ARRANGEMENT)
$(if $(filter east west,$(SRAM_ARRANGEMENT)),,$(error SRAM_ARRANGEMENT is east or west, not '$(SRAM_ARRANGEMENT)'))
BANK7_SUFFIX = $(if $(filter-out $(BANK7_ARRANGEMENT),$(SRAM_ARRANGEMENT)),_$(SRAM_ARRANGEMENT))
export SRAM_ARRANGEMENT BANK7_SUFFIX
DESIGN_JSON = $(BANK7_SOURCES)/design.json
FLOW_CONFIG = flow/7bank.mk
FLOW_SETTINGS = flow/config.mk flow/7bank.mk
CONSTRAINTS = constraints
VARIANT = 7bank$(BANK7_SUFFIX)
ECO_VARIANT = 7bank$(BANK7_SUFFIX)_eco
UTILIZATION = 50
STAMPS = $(BANK7_STAMPS)$(BANK7_SUFFIX)
SYNTH_STAMP = $(BANK7_STAMPS)/synth.sha
SYNTH_DIR = build/7bank/synth
EQUIV_DIR = build/7bank/equivalence$(BANK7_SUFFIX)
FLOW_LOGS = build/7bank/logs$(BANK7_SUFFIX)
CHECKS_DIR = build/7bank/checks$(BANK7_SUFFIX)
VIEWS_DIR = build/views/7bank
SIGNOFF_CONFIG = signoff/$(TOP)_7bank.toml
SIGNOFF_DIR = build/7bank/signoff
PICTURES = runs/$(TOP)_7bank$(BANK7_SUFFIX)
EARLY_INPUTS = $(BANK7_SIGNOFF_FILES) $(wildcard signoff/pending) $(DESIGN_JSON)
$(if $(wildcard $(DESIGN_JSON)),,$(error $(DESIGN_JSON) is missing: make 7bank-sources writes it))
else ifeq ($(REVISION),wide)
# flow/wide.mk names the SRAM arrangement that the derivative is built with,
# the comb (comb) or pairs back to back (back_to_back). Make
# SRAM_ARRANGEMENT=<the other> builds the other in a layout variant of its
# own (wide_comb or wide_back_to_back), from the same netlist.
SRAM_MASTER = fakeram_256x128
SRAMS_PER_BANK = 1
WIDE_ARRANGEMENT := $(shell sed -n 's/^export SRAM_ARRANGEMENT *?= *//p' flow/wide.mk)
SRAM_ARRANGEMENT ?= $(WIDE_ARRANGEMENT)
$(if $(filter comb back_to_back,$(SRAM_ARRANGEMENT)),,$(error SRAM_ARRANGEMENT is comb or back_to_back, not '$(SRAM_ARRANGEMENT)'))
WIDE_SUFFIX = $(if $(filter-out $(WIDE_ARRANGEMENT),$(SRAM_ARRANGEMENT)),_$(SRAM_ARRANGEMENT))
export SRAM_ARRANGEMENT WIDE_SUFFIX
DESIGN_JSON = $(WIDE_SOURCES)/design.json
FLOW_CONFIG = flow/wide.mk
FLOW_SETTINGS = flow/config.mk flow/wide.mk
CONSTRAINTS = constraints
VARIANT = wide$(WIDE_SUFFIX)
ECO_VARIANT = wide$(WIDE_SUFFIX)_eco
UTILIZATION = 50
STAMPS = $(WIDE_STAMPS)$(WIDE_SUFFIX)
SYNTH_STAMP = $(WIDE_STAMPS)/synth.sha
SYNTH_DIR = build/wide/synth
EQUIV_DIR = build/wide/equivalence$(WIDE_SUFFIX)
FLOW_LOGS = build/wide/logs$(WIDE_SUFFIX)
CHECKS_DIR = build/wide/checks$(WIDE_SUFFIX)
VIEWS_DIR = build/views/wide
SIGNOFF_CONFIG = signoff/$(TOP)_wide.toml
SIGNOFF_DIR = build/wide/signoff
PICTURES = runs/$(TOP)_wide$(WIDE_SUFFIX)
EARLY_INPUTS = $(WIDE_SIGNOFF_FILES) $(wildcard signoff/pending) $(DESIGN_JSON)
SIGNOFF_START = $(BASE_SLOT_DEF)
$(if $(wildcard $(DESIGN_JSON)),,$(error $(DESIGN_JSON) is missing: make wide-sources writes it))
else ifeq ($(REVISION),rehearsal)
# The rehearsal change is a metal-only ECO on the drop's layout, so only its
# function checks, its synthesis and the equivalence of its patched netlist
# run here. Its layout comes from the rehearsal-eco stages below, not from the
# flow, so the flow's layout targets are refused, and the variant names no
# layout folder: the flow's rules would otherwise claim the ECO's files.
DESIGN_JSON = $(REHEARSAL_SOURCES)/design.json
CONSTRAINTS = constraints
VARIANT = rehearsal_rtl
$(if $(filter floorplan place groute-trial cts route finish eco,$(MAKECMDGOALS)),\
	$(error REVISION=rehearsal has no flow layout: make rehearsal-eco builds it on the drop's))
STAMPS = $(REHEARSAL_STAMPS)
SYNTH_DIR = build/rehearsal/synth
CHECKS_DIR = build/rehearsal/checks
SIGNOFF_CONFIG = signoff/$(TOP)_rehearsal.toml
SIGNOFF_DIR = build/rehearsal/signoff
EQUIV_DIR = build/rehearsal/equivalence
$(if $(wildcard $(DESIGN_JSON)),,$(error $(DESIGN_JSON) is missing: make rehearsal-sources writes it))
else
$(error REVISION is base, drop, fast, drop_fast, 7bank, wide or rehearsal, not $(REVISION))
endif

# the grade's sign-off files, which the revisions' early checks leave out
FAST_SIGNOFF_FILES = signoff/$(TOP)_fast.toml signoff/$(TOP)_fast.limits.toml
# the drop's grade's
DROP_FAST_SIGNOFF_FILES = signoff/$(TOP)_drop_fast.toml signoff/$(TOP)_drop_fast.limits.toml
# the derivative's, which the others' early checks leave out
BANK7_SIGNOFF_FILES = signoff/$(TOP)_7bank.toml signoff/$(TOP)_7bank.limits.toml
WIDE_SIGNOFF_FILES = signoff/$(TOP)_wide.toml signoff/$(TOP)_wide.limits.toml

# The SRAM master and the SRAMs a bank reach the layout scripts and checks
# through the environment.
export SRAM_MASTER SRAMS_PER_BANK

# Each revision's layout reads its flow.sdc alone, and sign-off and the
# project's checks its func.sdc. Scan shift runs at 100 MHz in every revision.
FLOW_SDC_FILE = $(CONSTRAINTS)/flow.sdc
MODE_SDC_FILES = $(FLOW_SDC_FILE) $(CONSTRAINTS)/func.sdc constraints/shift.sdc

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
DONT_USE_CELLS = $(shell sed -n 's/^override export DONT_USE_CELLS *= *//p' flow/config.mk)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

FLOW_DIR = build/flow
RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/$(VARIANT)
REPORTS = $(FLOW_DIR)/reports/asap7/$(TOP)/$(VARIANT)
NETLIST = $(SYNTH_DIR)/$(TOP).v
PLACED_DEF = $(RESULTS)/3_place.def
PLACED_NETLIST = $(RESULTS)/3_place.v
EQUIV_NETLIST ?= $(PLACED_NETLIST)
EQUIV_LIBS = $(foreach vt,L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib

FLOOR_SCRIPTS = $(FLOW_SETTINGS) flow/rc.tcl flow/fastroute.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/macros_wide.tcl \
	flow/taps.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/padding.tcl flow/global_place_finish.tcl flow/spares.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/place_checks.tcl
CTS_SCRIPTS = flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_report.tcl flow/scan_reorder.tcl flow/hold_repair.tcl
ROUTE_SCRIPTS = flow/padding.tcl flow/fastroute.tcl flow/groute_repair.tcl flow/hold_repair.tcl
FINISH_SCRIPTS = flow/final_checks.tcl flow/clock_report.tcl flow/picture.tcl
FINAL_DEF = $(RESULTS)/6_final.def
FINAL_GDS = $(RESULTS)/6_final.gds
FINAL_NETLIST = $(RESULTS)/6_final.v
ECO_RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_DIR)/reports/asap7/$(TOP)/$(ECO_VARIANT)
ECO_SPEF ?= $(RESULTS)/6_final.spef

.PHONY: all ci synth floorplan place groute-trial cts route finish eco signoff revision-signoff final-checks equiv early \
	check-floorplan check-spares check-vt bench bench-4state function model clean drop-sources rehearsal-sources FORCE
.DELETE_ON_ERROR:
all: check-floorplan equiv early check-vt

# continuous integration: for each level its function checks, then the flow
# through placement, equivalence and the early checks. Each level is a lane
# whose steps run one after another; CI_PARALLEL lanes run side by side, each
# step with its pinned threads (8 in the flow, the function checks and
# equivalence), the longest lanes first. The patched sources are made once
# before the lanes start. A lane's log goes to build/ci/LEVEL.log and is
# printed when all lanes have ended; every lane runs (-k), and any failure
# fails the target. The grade's RTL is the base's and the drop's grade's the
# drop's, so their function checks are those levels' own; the drop's grade
# runs its lock and design checks, since its design file is its own.
CI_PARALLEL ?= 2
CI_LANES = wide drop base 7bank drop_fast fast
CI_STEPS_base = function synth floorplan place equiv early check-floorplan check-vt
CI_STEPS_drop = drop-function drop-place drop-equiv drop-early drop-check-vt drop-check-floorplan
CI_STEPS_fast = fast-place fast-equiv fast-early fast-check-vt fast-check-floorplan
CI_STEPS_drop_fast = drop-fast-function drop-fast-place drop-fast-equiv drop-fast-early drop-fast-check-vt \
	drop-fast-check-floorplan
CI_VARS_drop_fast = FUNCTION_CHECKS=lock,design
CI_STEPS_7bank = 7bank-function 7bank-place 7bank-equiv 7bank-early 7bank-check-vt 7bank-check-floorplan
CI_STEPS_wide = wide-function wide-kit-model wide-place wide-equiv wide-early wide-check-vt wide-check-floorplan
.PHONY: ci-sources $(addprefix ci-,$(CI_LANES))
ci: tools-present
	@rm -rf build/ci && mkdir -p build/ci
	@$(MAKE) --no-print-directory ci-sources
	@$(MAKE) --no-print-directory -k -j$(CI_PARALLEL) $(addprefix ci-,$(CI_LANES)); status=$$?; \
		for lane in $(CI_LANES); do echo "==== ci lane $$lane"; cat build/ci/$$lane.log; done; \
		cat build/ci/lanes.txt; exit $$status
ci-sources: drop-sources drop-fast-sources 7bank-sources wide-sources
$(addprefix ci-,$(CI_LANES)): ci-%:
	@start=$$(date +%s); \
		$(MAKE) --no-print-directory -j1 $(CI_STEPS_$*) $(CI_VARS_$*) > build/ci/$*.log 2>&1; status=$$?; \
		line="ci lane $*: $$([ $$status -eq 0 ] && echo passed || echo FAILED) in $$(($$(date +%s) - start)) s"; \
		echo "$$line"; echo "$$line" >> build/ci/lanes.txt; exit $$status

# A stage runs again when the content of its inputs changes: each stamp holds
# a digest of its inputs and is rewritten only when that digest differs. A
# stage whose input is another's stamp takes that stage as order-only. The
# working files carry the make process's number, since the CI lanes of the
# drop and its grade digest the drop's sources at the same time, and the
# stamp is replaced in one move.
MAKE_PID := $(shell echo $$PPID)
define digest
$(file >$@.text.$(MAKE_PID),$(1))
@{ sha256sum $(filter-out FORCE,$^) | sed 's/ .*//'; cat $@.text.$(MAKE_PID); } | sha256sum > $@.new.$(MAKE_PID)
@rm -f $@.text.$(MAKE_PID)
@if cmp -s $@.new.$(MAKE_PID) $@; then rm $@.new.$(MAKE_PID); else mv $@.new.$(MAKE_PID) $@; fi
endef
SYNTH_STAMP ?= $(STAMPS)/synth.sha
$(shell mkdir -p $(STAMPS) $(dir $(SYNTH_STAMP)) $(DROP_STAMPS) $(REHEARSAL_STAMPS) $(FAST_STAMPS) $(DROP_FAST_STAMPS) \
	$(BANK7_STAMPS) $(WIDE_STAMPS))

$(SYNTH_STAMP): $(RTL) tools/synth.tcl $(FLOW_SDC_FILE) $(FLOW_SETTINGS) FORCE
	$(call digest,$(SYNTH) $(TOP) $(PARAMETERS))
$(STAMPS)/floorplan.sha: $(NETLIST) $(FLOW_SDC_FILE) $(FLOOR_SCRIPTS) FORCE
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
$(STAMPS)/eco.sha: $(STAMPS)/finish.sha flow/eco.tcl flow/hold_repair.tcl flow/padding.tcl FORCE
	$(call digest,$(FLOW) $(ECO_SPEF))
$(STAMPS)/equivalence.sha: $(PLACED_NETLIST) $(RTL) tools/tools.mk FORCE
	$(call digest,$(PARAMETERS))
$(STAMPS)/early.sha: $(PLACED_DEF) $(MODE_SDC_FILES) $(EARLY_INPUTS) FORCE
	$(call digest)
$(STAMPS)/check-floorplan.sha: $(PLACED_DEF) scripts/check_floorplan scripts/sram_floorplan.py $(FLOW_SETTINGS) FORCE
	$(call digest,$(UTILIZATION))
$(STAMPS)/check-spares.sha: $(PLACED_DEF) scripts/check_spares FORCE
	$(call digest)

# final RTL drop
# drop-sources copies rtl/, tb/, model/ and design.json to build/drop/src and
# applies the patches of eco/drop, the four named below in that order and any
# other after them by name. The design patch makes the copied design file name
# its sources from the repository root (build/drop/src/rtl/...), so that
# synthesis, the bench and sign-off read the patched copies, and the copy
# fails when the design file names a source outside build/drop/src.
DROP_PATCH_ORDER = design rtl model tb
DROP_NAMED = $(foreach name,$(DROP_PATCH_ORDER),eco/drop/$(name).patch)
DROP_PATCHES = $(wildcard $(DROP_NAMED)) $(sort $(filter-out $(DROP_NAMED),$(wildcard eco/drop/*.patch)))
BASE_SOURCES = design.json $(sort $(shell find rtl tb model -type f))
DROP_TARGETS = synth floorplan place groute-trial cts route finish eco equiv early check-floorplan check-spares check-vt \
	function revision-signoff final-checks scan-shift xprop clock-report views
.PHONY: $(addprefix drop-,$(DROP_TARGETS))

drop-sources: $(DROP_SOURCES)/design.json
$(DROP_STAMPS)/sources.sha: $(BASE_SOURCES) $(DROP_PATCHES) scripts/drop_sources FORCE
	$(call digest,$(BASE_SOURCES) $(DROP_PATCHES))
$(DROP_SOURCES)/design.json: $(DROP_STAMPS)/sources.sha
	scripts/drop_sources --out $(DROP_SOURCES) $(DROP_PATCHES)

# the drop's targets: the base's, on the patched copy
$(addprefix drop-,$(DROP_TARGETS)): drop-%: drop-sources
	@$(MAKE) --no-print-directory REVISION=drop $*

# rehearsal change
# rehearsal-sources copies the drop's patched sources to build/rehearsal/src
# and applies the patches of eco/rehearsal in the drop's order. Its design
# patch makes the design file name the sources under build/rehearsal/src.
REHEARSAL_NAMED = $(foreach name,$(DROP_PATCH_ORDER),eco/rehearsal/$(name).patch)
REHEARSAL_PATCHES = $(wildcard $(REHEARSAL_NAMED)) \
	$(sort $(filter-out $(REHEARSAL_NAMED),$(wildcard eco/rehearsal/*.patch)))
REHEARSAL_TARGETS = synth function
.PHONY: $(addprefix rehearsal-,$(REHEARSAL_TARGETS))

rehearsal-sources: $(REHEARSAL_SOURCES)/design.json
$(REHEARSAL_STAMPS)/sources.sha: $(DROP_STAMPS)/sources.sha $(REHEARSAL_PATCHES) scripts/drop_sources FORCE
	$(call digest,$(REHEARSAL_PATCHES))
$(REHEARSAL_SOURCES)/design.json: $(REHEARSAL_STAMPS)/sources.sha | $(DROP_SOURCES)/design.json
	scripts/drop_sources --from $(DROP_SOURCES) --out $(REHEARSAL_SOURCES) $(REHEARSAL_PATCHES)

$(addprefix rehearsal-,$(REHEARSAL_TARGETS)): rehearsal-%: rehearsal-sources
	@$(MAKE) --no-print-directory REVISION=rehearsal $*

# speed grade at 1.125 GHz
# The grade's targets are the base's, with the grade's constraints, settings
# and folders.
FAST_TARGETS = $(filter-out function,$(DROP_TARGETS)) unit-picture path-classes hold-classes
.PHONY: $(addprefix fast-,$(FAST_TARGETS))
$(addprefix fast-,$(FAST_TARGETS)): fast-%:
	@$(MAKE) --no-print-directory REVISION=fast $*

# speed grade of the final RTL drop at 1.125 GHz
# The level's sources are the drop's patched copy, and its design file is the
# drop's with the grade's clocks and constraints, written by
# scripts/drop_fast_design from the two files that define them. Its targets
# are the base's with the prefix drop-fast-, with the grade's constraints and
# the level's settings and folders.
DROP_FAST_TARGETS = $(DROP_TARGETS) unit-picture path-classes hold-classes
.PHONY: drop-fast-sources $(addprefix drop-fast-,$(DROP_FAST_TARGETS))

drop-fast-sources: $(DROP_FAST_DIR)/design.json
$(DROP_FAST_STAMPS)/design.sha: $(DROP_STAMPS)/sources.sha design.json design_fast.json flow/drop_fast.mk \
	scripts/drop_fast_design FORCE | $(DROP_SOURCES)/design.json
	$(call digest)
$(DROP_FAST_DIR)/design.json: $(DROP_FAST_STAMPS)/design.sha
	python3 scripts/drop_fast_design --drop $(DROP_SOURCES)/design.json --grade design_fast.json --base design.json \
		--config flow/drop_fast.mk --out $@

$(addprefix drop-fast-,$(DROP_FAST_TARGETS)): drop-fast-%: drop-fast-sources
	@$(MAKE) --no-print-directory REVISION=drop_fast $*

# seven-bank derivative
# 7bank-sources copies rtl/, tb/, model/ and design.json to build/7bank/src
# and applies the patches of eco/7bank in the drop's order. Its design patch
# makes the design file name the sources under build/7bank/src. Its targets
# are the base's with the prefix 7bank-; SRAM_ARRANGEMENT naming the other
# arrangement than flow/7bank.mk's takes that one to a variant of its own.
BANK7_NAMED = $(foreach name,$(DROP_PATCH_ORDER),eco/7bank/$(name).patch)
BANK7_PATCHES = $(wildcard $(BANK7_NAMED)) $(sort $(filter-out $(BANK7_NAMED),$(wildcard eco/7bank/*.patch)))
BANK7_TARGETS = $(DROP_TARGETS) unit-picture path-classes hold-classes bank-paths congestion-map
.PHONY: 7bank-sources $(addprefix 7bank-,$(BANK7_TARGETS))

7bank-sources: $(BANK7_SOURCES)/design.json
$(BANK7_STAMPS)/sources.sha: $(BASE_SOURCES) $(BANK7_PATCHES) scripts/drop_sources FORCE
	$(call digest,$(BASE_SOURCES) $(BANK7_PATCHES))
$(BANK7_SOURCES)/design.json: $(BANK7_STAMPS)/sources.sha
	scripts/drop_sources --out $(BANK7_SOURCES) $(BANK7_PATCHES)

$(addprefix 7bank-,$(BANK7_TARGETS)): 7bank-%: 7bank-sources
	@$(MAKE) --no-print-directory REVISION=7bank $*

# wide derivative
# wide-sources copies rtl/, tb/, model/ and design.json to build/wide/src and
# applies the patches of eco/wide in the drop's order. Its targets are the
# base's with the prefix wide-; SRAM_ARRANGEMENT naming the other arrangement
# than flow/wide.mk's takes that one to a variant of its own.
WIDE_NAMED = $(foreach name,$(DROP_PATCH_ORDER),eco/wide/$(name).patch)
WIDE_PATCHES = $(wildcard $(WIDE_NAMED)) $(sort $(filter-out $(WIDE_NAMED),$(wildcard eco/wide/*.patch)))
WIDE_TARGETS = $(BANK7_TARGETS) bank-columns
.PHONY: wide-sources $(addprefix wide-,$(WIDE_TARGETS))

wide-sources: $(WIDE_SOURCES)/design.json
$(WIDE_STAMPS)/sources.sha: $(BASE_SOURCES) $(WIDE_PATCHES) scripts/drop_sources FORCE
	$(call digest,$(BASE_SOURCES) $(WIDE_PATCHES))
$(WIDE_SOURCES)/design.json: $(WIDE_STAMPS)/sources.sha
	scripts/drop_sources --out $(WIDE_SOURCES) $(WIDE_PATCHES)

$(addprefix wide-,$(WIDE_TARGETS)): wide-%: wide-sources
	@$(MAKE) --no-print-directory REVISION=wide $*

# The kit's model of the 256x128 ORs each write into the old word, so the
# bench must fail on it with an update mismatch, or this target fails.
WIDE_KIT_MODEL ?= $(PLATFORM_DIR)/verilog/fakeram_256x128.v
WIDE_KIT_TESTS = workload spacing arithmetic
WIDE_KIT_WORK = build/wide/kit_model
.PHONY: wide-kit-model
wide-kit-model: wide-sources
	rm -rf $(WIDE_KIT_WORK) && mkdir -p $(WIDE_KIT_WORK)
	BENCH_BUILD=$(CURDIR)/$(WIDE_KIT_WORK) BENCH_DESIGN=$(WIDE_SOURCES)/design.json BENCH_SRAM_MODEL=$(WIDE_KIT_MODEL) \
		BENCH_TESTS='$(WIDE_KIT_TESTS)' scripts/run_bench > $(WIDE_KIT_WORK)/run_bench.log 2>&1; \
		status=$$?; cat $(WIDE_KIT_WORK)/run_bench.log; \
		if [ $$status -eq 1 ] && grep -q ' FAIL ' $(WIDE_KIT_WORK)/run_bench.log \
			&& grep -qs 'update mismatch' $(WIDE_KIT_WORK)/logs/test=*.log; then \
			echo "wide-kit-model: PASS, the bench fails on $(WIDE_KIT_MODEL)"; \
		else echo "wide-kit-model: FAIL, no update mismatch on $(WIDE_KIT_MODEL) (run_bench exit $$status)"; exit 1; fi

# synthesis
synth: $(NETLIST)
$(NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/stages
	$(SYNTH) $@ $(SYNTH_DIR) $(SYNTH_DIR)/stages $(FLOW_SDC_FILE) $(TOP) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|SLVT" $(SYNTH_DIR)/synth.log $(SYNTH_DIR)/synth_vt.txt

# floorplan, with the scan swap
floorplan: $(RESULTS)/2_floorplan.odb
# Only this revision's variants are cleared, since both share the work folder.
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	rm -rf $(foreach kind,logs objects reports results,$(foreach variant,$(VARIANT) $(ECO_VARIANT),$(FLOW_DIR)/$(kind)/asap7/$(TOP)/$(variant)))
	mkdir -p $(FLOW_LOGS)
	$(FLOW) do-yosys do-1_synth do-floorplan > $(FLOW_LOGS)/floorplan.log 2>&1 || { tail -20 $(FLOW_LOGS)/floorplan.log; exit 1; }
	@! $(UNMATCHED) $(FLOW_LOGS)/floorplan.log || { echo "the constraints name objects that the netlist lacks"; exit 1; }

# placement, with the scan chains
place: $(PLACED_DEF)
$(PLACED_DEF) $(PLACED_NETLIST): $(STAMPS)/place.sha | $(RESULTS)/2_floorplan.odb
	$(FLOW) do-place > $(FLOW_LOGS)/place.log 2>&1 || { tail -20 $(FLOW_LOGS)/place.log; exit 1; }
	@cat $(REPORTS)/3_place_clocks.rpt

# trial global route of the placed design, and its picture
groute-trial: $(RESULTS)/groute_trial.def
$(RESULTS)/groute_trial.def: $(STAMPS)/groute-trial.sha | $(PLACED_DEF)
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT) flow/groute_trial.tcl > $(FLOW_LOGS)/groute_trial.log 2>&1 || { tail -20 $(FLOW_LOGS)/groute_trial.log; exit 1; }
	@grep -A12 "Final congestion report" $(FLOW_LOGS)/groute_trial.log
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PLACED_DEF) PICTURE=$(PICTURES)_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1

# clock tree, SRAM clocks and the repair at both corners
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha | $(PLACED_DEF)
	$(FLOW) do-cts > $(FLOW_LOGS)/cts.log 2>&1 || { tail -20 $(FLOW_LOGS)/cts.log; exit 1; }
	@cat $(REPORTS)/4_cts_repair.rpt

# global and detailed routing, with fill cells
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route.sha | $(RESULTS)/4_cts.odb
	$(FLOW) do-route > $(FLOW_LOGS)/route.log 2>&1 || { tail -20 $(FLOW_LOGS)/route.log; exit 1; }
	@grep -h "GRT-0096" -A12 $(FLOW_DIR)/logs/asap7/$(TOP)/$(VARIANT)/5_1_grt.log | tail -13

# final report, DEF and GDS of the routed design
finish: $(FINAL_GDS)
$(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST): $(STAMPS)/finish.sha | $(RESULTS)/5_route.odb
	$(FLOW) do-finish > $(FLOW_LOGS)/finish.log 2>&1 || { tail -20 $(FLOW_LOGS)/finish.log; exit 1; }
	$(FLOW) do-gds > $(FLOW_LOGS)/gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }
	@cat $(REPORTS)/6_timing.rpt

# ECO on the routed database: repair on its extracted wires, route the
# touched nets again, then the final report and GDS of the patched layout
eco: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v: $(STAMPS)/eco.sha | $(FINAL_GDS)
	ECO_SOURCE=$(RESULTS) ECO_SPEF=$(ECO_SPEF) $(FLOW) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/eco.tcl \
		> $(FLOW_LOGS)/eco.log 2>&1 || { tail -20 $(FLOW_LOGS)/eco.log; exit 1; }
	$(FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds > $(FLOW_LOGS)/eco_finish.log 2>&1 || { tail -20 $(FLOW_LOGS)/eco_finish.log; exit 1; }
	@cat $(ECO_REPORTS)/7_eco.rpt $(ECO_REPORTS)/6_timing.rpt
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE=$(PICTURES)_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/picture.tcl > $(FLOW_LOGS)/picture_routed.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE=$(PICTURES)_small.png PICTURE_WIDTH=640 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_LOGS)/picture_small.log 2>&1

# The whole sign-off of both revisions, the two speed grades and the two
# derivatives: each layout from a clean checkout through its ECO, the sign-off
# command with its log under the level's sign-off folder, then the project's
# own checks on the final layout. SIGNOFF_PARALLEL levels run side by side,
# each with the flow's pinned threads. A level's sign-off waits for the
# base's final layout, because the frozen tables of the drop, both grades
# and the wide derivative compare them with it. Every part runs (-k), and
# any failure fails the target.
SIGNOFF_LEVELS = drop fast drop-fast 7bank wide
SIGNOFF_PARALLEL ?= 2
.PHONY: level-layout-base level-signoff-base $(addprefix level-layout-,$(SIGNOFF_LEVELS)) \
	$(addprefix level-signoff-,$(SIGNOFF_LEVELS))
signoff:
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_PARALLEL) level-signoff-base $(addprefix level-signoff-,$(SIGNOFF_LEVELS))
level-layout-base:
	@$(MAKE) --no-print-directory -j1 eco > build/signoff_layout_base.log 2>&1 \
		|| { tail -20 build/signoff_layout_base.log; exit 1; }
level-signoff-base: level-layout-base
	@$(MAKE) --no-print-directory -j1 revision-signoff
$(addprefix level-layout-,$(SIGNOFF_LEVELS)): level-layout-%:
	@$(MAKE) --no-print-directory -j1 $*-eco > build/signoff_layout_$*.log 2>&1 \
		|| { tail -20 build/signoff_layout_$*.log; exit 1; }
$(addprefix level-signoff-,$(SIGNOFF_LEVELS)): level-signoff-%: level-layout-% level-layout-base
	@$(MAKE) --no-print-directory -j1 $*-revision-signoff

# SIGNOFF_FLAGS adds options to each level's run, such as --release for the
# release bars in the release build.
SIGNOFF_FLAGS ?=
revision-signoff: $(ECO_RESULTS)/6_final.gds $(SIGNOFF_START)
	mkdir -p $(SIGNOFF_DIR)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full -j $(SIGNOFF_JOBS) > $(SIGNOFF_DIR)/full.log 2>&1; \
		status=$$?; tail -1 $(SIGNOFF_DIR)/full.log; \
		$(MAKE) --no-print-directory -k final-checks || status=1; \
		exit $$status

# The wide derivative's frozen table starts from the base's slot: the base's
# final DEF without its SRAMs and their connections, power nets and
# blockages, because the derivative's views hold no fakeram_256x64. Its name
# is set at the top of this file, since revision-signoff names it as a
# prerequisite.
$(BASE_SLOT_DEF): $(FLOW_DIR)/results/asap7/$(TOP)/eco/6_final.def scripts/slot_def
	mkdir -p $(@D)
	python3 scripts/slot_def $< > $@

# the project's own checks on the final layout, each on its own so that -k runs all
FINAL_CHECKS = final-check-floorplan final-check-spares final-check-vt final-scan-shift final-xprop final-clock-report
.PHONY: $(FINAL_CHECKS)
final-checks: $(FINAL_CHECKS)
final-check-floorplan: $(ECO_RESULTS)/6_final.gds
	python3 scripts/check_floorplan --def $(ECO_RESULTS)/6_final.def --config $(FLOW_CONFIG) --lef-dir $(PLATFORM_DIR)/lef \
		--utilization $(UTILIZATION)
final-check-spares: $(ECO_RESULTS)/6_final.gds
	python3 scripts/check_spares --def $(ECO_RESULTS)/6_final.def --lef-dir $(PLATFORM_DIR)/lef
final-check-vt: $(ECO_RESULTS)/6_final.gds
	python3 scripts/check_vt $(ECO_RESULTS)/6_final.def
final-scan-shift: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v STITCH_LOG= SCAN_ODB=$(ECO_RESULTS)/6_final.odb
final-xprop:
	$(MAKE) --no-print-directory xprop
final-clock-report: $(ECO_RESULTS)/6_final.gds
	CLOCK_SPEF_SS=$(ECO_RESULTS)/6_final.spef CLOCK_SPEF_FF=$(ECO_RESULTS)/6_final.spef \
		$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO_RESULTS)/6_final.def

# equivalence of the placed netlist with the RTL
equiv: $(EQUIV_DIR)/report.json
$(EQUIV_DIR)/report.json: $(STAMPS)/equivalence.sha
	$(EQUIV_RECIPE)

# sign-off's early checks on the placed design
early: $(STAMPS)/early.done
$(STAMPS)/early.done: $(STAMPS)/early.sha
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)
	touch $@

# floorplan and scan targets
check-floorplan: $(STAMPS)/check-floorplan.done
$(STAMPS)/check-floorplan.done: $(STAMPS)/check-floorplan.sha
	python3 scripts/check_floorplan --def $(PLACED_DEF) --config $(FLOW_CONFIG) --lef-dir $(PLATFORM_DIR)/lef \
		--utilization $(UTILIZATION)
	touch $@

# spare-cell groups: composition, distance from every row, use
check-spares: $(STAMPS)/check-spares.done
$(STAMPS)/check-spares.done: $(STAMPS)/check-spares.sha
	python3 scripts/check_spares --def $(PLACED_DEF) --lef-dir $(PLATFORM_DIR)/lef
	touch $@

# threshold-voltage mix of the placed design
check-vt: $(PLACED_DEF)
	python3 scripts/check_vt $(PLACED_DEF)

# the testbench on the RTL, every run, in the simulator that sign-off uses
bench:
	BENCH_DESIGN=$(DESIGN_JSON) scripts/run_bench

# the same runs in the four-state simulator
bench-4state:
	BENCH_DESIGN=$(DESIGN_JSON) BENCH_BUILD=$(CURDIR)/build/tb4 BENCH_SIMULATOR='$(SIMULATE)' scripts/run_bench

# sign-off's function checks: lock, design, bench, coverage and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_JOBS ?= 8
SIGNOFF_JOBS ?= 8
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_DIR)/function -j $(FUNCTION_JOBS)

# protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	scripts/run_models --mutants

# every level's build, the rehearsal change's, CI's lane logs and the layout
# folder that holds the variants of all levels
clean:
	rm -rf build/stamps build/synth build/equivalence $(FLOW_DIR) \
		$(DROP_STAMPS) $(DROP_SOURCES) build/drop/synth build/drop/logs build/drop/equivalence \
		$(REHEARSAL_STAMPS) $(REHEARSAL_SOURCES) build/rehearsal/synth build/fast build/drop_fast build/7bank build/wide build/ci

FORCE:

# the project's own checks: scan shift, unknown outputs, clock tree
# Each takes another input by make variable, for example
# SCAN_NETLIST=build/flow/results/asap7/cc_engine/base/6_final.v. The scan
# shift compares the chains with the stitch's lengths (STITCH_LOG) at
# placement, and on a routed layout with the chain order traced on its
# database (SCAN_ODB) as make views hands it over, or with a given chain order
# file (SCAN_CHAIN_ORDER).
SCAN_NETLIST ?= $(PLACED_NETLIST)
STITCH_LOG ?= $(FLOW_DIR)/logs/asap7/$(TOP)/$(VARIANT)/3_3_place_gp.log
SCAN_ODB ?=
SCAN_CHAIN_ORDER ?=
SCAN_TRACED = $(CHECKS_DIR)/scan_chains/$(TOP)_scan_chains.txt
SCAN_ORDER_FILE = $(if $(SCAN_ODB),$(SCAN_TRACED),$(SCAN_CHAIN_ORDER))
XPROP_PATCH ?=
CLOCK_DEF ?= $(RESULTS)/4_cts.def
CLOCK_SDC ?= $(CONSTRAINTS)/func.sdc
.PHONY: scan-shift xprop clock-report

# scan shift through every chain of a stitched netlist
scan-shift:
ifneq ($(SCAN_ODB),)
	@[ -z "$(SCAN_CHAIN_ORDER)" ] || { echo "scan-shift: SCAN_ODB or SCAN_CHAIN_ORDER, not both"; exit 1; }
	rm -rf $(CHECKS_DIR)/scan_chains && mkdir -p $(CHECKS_DIR)/scan_chains
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_TRACED) $(LAYOUT_VIEWS) flow/scan_chains.tcl \
		> $(CHECKS_DIR)/scan_chains/scan_chains.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan_chains/scan_chains.log; exit 1; }
	@grep -h "FLW-0983" $(CHECKS_DIR)/scan_chains/scan_chains.log
endif
	python3 scripts/scan_shift --netlist $(SCAN_NETLIST) --simulator '$(SIMULATE)' \
		--liberty-dir $(PLATFORM_DIR)/lib/NLDM --sram-model model/$(SRAM_MASTER).sv --bench tests/scan_shift_tb.sv \
		$(if $(STITCH_LOG),--stitch-log $(STITCH_LOG)) $(if $(SCAN_ORDER_FILE),--chain-order $(SCAN_ORDER_FILE)) \
		--work $(CHECKS_DIR)/scan_shift

# no unknown control output after reset, four-state RTL simulation
xprop:
	scripts/xprop_check --simulator '$(SIMULATE)' --design $(DESIGN_JSON) $(if $(XPROP_PATCH),--patch $(XPROP_PATCH)) \
		--work $(CHECKS_DIR)/xprop

# clock insertion delay and skew per corner, SRAM clock lead
clock-report:
	rm -rf $(CHECKS_DIR)/clock_report && mkdir -p $(CHECKS_DIR)/clock_report
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC=$(CLOCK_SDC) CLOCK_WORK=$(CHECKS_DIR)/clock_report PLATFORM_DIR=$(PLATFORM_DIR) \
		CLOCK_SRAMS=$$(($(SRAMS_PER_BANK) * $(patsubst NUM_BANKS=%,%,$(filter NUM_BANKS=%,$(PARAMETERS))))) \
		openroad -exit -no_init -threads 4 scripts/clock_report.tcl > $(CHECKS_DIR)/clock_report/openroad.log 2>&1; \
		status=$$?; report=$(CHECKS_DIR)/clock_report/report.txt; \
		if [ -f $$report ]; then cat $$report; else tail -5 $(CHECKS_DIR)/clock_report/openroad.log; \
		echo "clock_report: FAIL (no report written)"; status=1; fi; exit $$status

# setup endpoints of a layout within a margin, by class, at the slow corner
CLASS_ODB ?= $(RESULTS)/3_place.odb
CLASS_SDC ?= $(FLOW_SDC_FILE)
CLASS_MARGIN ?= 52.3
CLASS_WORK = $(CHECKS_DIR)/path_classes
.PHONY: path-classes
path-classes:
	rm -rf $(CLASS_WORK) && mkdir -p $(CLASS_WORK)
	CLASS_ODB=$(CLASS_ODB) CLASS_SDC=$(CLASS_SDC) CLASS_MARGIN=$(CLASS_MARGIN) CLASS_LIBS='$(call view_libs,SS)' \
		$(if $(CLASS_SPEF),CLASS_SPEF=$(CLASS_SPEF)) $(if $(CLASS_CONES),CLASS_CONES=$(CLASS_CONES)) CLASS_REPORT=$(CLASS_WORK)/report.txt PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT_VIEWS) flow/path_classes.tcl > $(CLASS_WORK)/path_classes.log 2>&1 \
		|| { tail -20 $(CLASS_WORK)/path_classes.log; exit 1; }
	@cat $(CLASS_WORK)/report.txt

# hold buffers of a layout by the path that each sits on, at both corners,
# the final database of the level's ECO unless HOLD_ODB names another (with
# HOLD_SPEF= on a database without extraction, the placement estimate)
HOLD_ODB ?= $(ECO_RESULTS)/6_final.odb
HOLD_SDC ?= $(RESULTS)/6_final.sdc
HOLD_SPEF ?= $(ECO_RESULTS)/6_final.spef
HOLD_WORK = $(CHECKS_DIR)/hold_classes
.PHONY: hold-classes
hold-classes:
	rm -rf $(HOLD_WORK) && mkdir -p $(HOLD_WORK)
	HOLD_ODB=$(HOLD_ODB) HOLD_SDC=$(HOLD_SDC) $(if $(HOLD_SPEF),HOLD_SPEF=$(HOLD_SPEF)) \
		HOLD_SLOW_LIBS='$(call view_libs,SS)' HOLD_FAST_LIBS='$(call view_libs,FF)' HOLD_REPORT=$(HOLD_WORK)/report.txt \
		PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_VIEWS) flow/hold_classes.tcl > $(HOLD_WORK)/hold_classes.log 2>&1 \
		|| { tail -20 $(HOLD_WORK)/hold_classes.log; exit 1; }
	@cat $(HOLD_WORK)/report.txt

# the hold classes' failing case: a hold buffer that drives an output port
# alone (make hold-classes HOLD_ODB=<this> HOLD_SPEF=)
$(CHECKS_DIR)/hold_classes_case/hold_port.odb: tests/cases/hold_classes_output_port.tcl
	mkdir -p $(@D)
	IN_ODB=$(ECO_RESULTS)/6_final.odb OUT_ODB=$@ $(LAYOUT_VIEWS) $< > $(@D)/build.log 2>&1 || { tail -5 $(@D)/build.log; exit 1; }

# where the final layout's scan lockup latches stand: each latch's place and
# clock net, with the flops that launch into it and capture from it
.PHONY: lockup-latches
lockup-latches: $(ECO_RESULTS)/6_final.gds
	python3 scripts/lockup_latches $(ECO_RESULTS)/6_final.def --run $(REVISION)

# worst read-data and write-back slack of each bank on a placed layout, at
# the slow corner
BANK_ODB ?= $(RESULTS)/3_place.odb
BANK_WORK = $(CHECKS_DIR)/bank_paths
.PHONY: bank-paths
bank-paths:
	rm -rf $(BANK_WORK) && mkdir -p $(BANK_WORK)
	BANK_ODB=$(BANK_ODB) BANK_SDC=$(FLOW_SDC_FILE) BANK_LIBS='$(call view_libs,SS)' PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT_VIEWS) flow/bank_paths.tcl > $(BANK_WORK)/bank_paths.log 2>&1 || { tail -20 $(BANK_WORK)/bank_paths.log; exit 1; }
	@sed -n '/^bank /,$$p' $(BANK_WORK)/bank_paths.log

# routing usage of a placed layout by gcell, after the trial's global route:
# the picture goes to runs/, the map and the usage at each channel mouth (at
# each column foot and in the band below the SRAMs, where the banks have
# columns) to the checks folder
CONGESTION_WORK = $(CHECKS_DIR)/congestion
.PHONY: congestion-map
congestion-map:
	rm -rf $(CONGESTION_WORK) && mkdir -p $(CONGESTION_WORK)
	PLATFORM_DIR=$(PLATFORM_DIR) MAP_DEF=$(PLACED_DEF) MAP_CSV=$(CONGESTION_WORK)/usage.csv \
		QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads 4 flow/congestion_map.tcl \
		> $(CONGESTION_WORK)/openroad.log 2>&1 || { tail -20 $(CONGESTION_WORK)/openroad.log; exit 1; }
	python3 scripts/mouth_usage --def $(PLACED_DEF) --config $(FLOW_CONFIG) --lef-dir $(PLATFORM_DIR)/lef \
		--map $(CONGESTION_WORK)/usage.csv --picture $(PICTURES)_congestion.png \
		> $(CONGESTION_WORK)/mouths.txt || { cat $(CONGESTION_WORK)/mouths.txt; exit 1; }
	@cat $(CONGESTION_WORK)/mouths.txt

# rows and placed cell area of each bank's column beside its SRAM's pin
# edge, and where each bank's cells lie, on a placed layout
COLUMNS_DEF ?= $(PLACED_DEF)
COLUMNS_WORK = $(CHECKS_DIR)/bank_columns
.PHONY: bank-columns
bank-columns:
	rm -rf $(COLUMNS_WORK) && mkdir -p $(COLUMNS_WORK)
	python3 scripts/bank_columns --def $(COLUMNS_DEF) --config $(FLOW_CONFIG) --lef-dir $(PLATFORM_DIR)/lef \
		> $(COLUMNS_WORK)/report.txt || { cat $(COLUMNS_WORK)/report.txt; exit 1; }
	@cat $(COLUMNS_WORK)/report.txt

# the clock report's failing case: the stock tree with the SRAMs left on clk
$(CHECKS_DIR)/stock_tree/stock_tree.def: tests/cases/clock_report_stock_tree.tcl
	mkdir -p $(@D)
	IN_DEF=$(PLACED_DEF) OUT_DEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -exit -no_init -threads 4 $< > $(@D)/build.log 2>&1 || { tail -5 $(@D)/build.log; exit 1; }

# hand-off views of the routed block, for each revision
# The views of a revision are read from its final database as it stands, that
# of its ECO unless VIEW_RESULTS names another, and the layout is never rebuilt
# for them: a missing file of the final stage fails the target, and so does one
# that changes while the views are written. make views builds those of both
# revisions, the speed grade and the derivative, make views REVISION=base (or
# views-base, views-drop, views-fast, views-7bank) one of them.
FINAL_RESULTS_base = $(FLOW_DIR)/results/asap7/$(TOP)/eco
FINAL_RESULTS_drop = $(FLOW_DIR)/results/asap7/$(TOP)/drop_eco
FINAL_RESULTS_fast = $(FLOW_DIR)/results/asap7/$(TOP)/fast_eco
FINAL_RESULTS_drop_fast = $(FLOW_DIR)/results/asap7/$(TOP)/drop_fast_eco
FINAL_RESULTS_7bank = $(FLOW_DIR)/results/asap7/$(TOP)/7bank_eco
FINAL_RESULTS_wide = $(FLOW_DIR)/results/asap7/$(TOP)/wide_eco
VIEW_SDC = $(VIEWS_DIR)/func_liberty.sdc
VIEW_RESULTS ?= $(FINAL_RESULTS_$(REVISION))
VIEW_CONSTRAINTS ?= $(CONSTRAINTS)
VIEW_CHAINS = $(VIEWS_DIR)/$(TOP)_scan_chains.txt
VIEW_ODB = $(VIEW_RESULTS)/6_final.odb
VIEW_GDS = $(VIEW_RESULTS)/6_final.gds
VIEW_SPEF = $(VIEW_RESULTS)/6_final.spef
view_libs = $(foreach vt,L SL,$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib
VIEW_PLATFORM_LEFS = $(foreach lef,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef $(SRAM_MASTER).lef,$(PLATFORM_DIR)/lef/$(lef))
VIEW_ENV = VIEWS_DIR=$(VIEWS_DIR) TOP=$(TOP) VIEW_ODB=$(VIEW_ODB) PLATFORM_DIR=$(PLATFORM_DIR)
.PHONY: views views-base views-drop views-fast views-drop_fast views-7bank views-wide view-revision

# Liberty of one corner in a session of its own: CORNER LIBRARY_CORNER
define view_timing
$(VIEW_ENV) VIEW_STEP=timing VIEW_CORNER=$(1) VIEW_LIBS='$(call view_libs,$(2))' VIEW_SDC=$(VIEW_SDC) $(LAYOUT_VIEWS) flow/views.tcl > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
endef

views: $(addprefix views-,$(if $(filter command line,$(origin REVISION)),$(REVISION),base drop fast drop_fast 7bank wide))

views-drop: drop-sources
views-drop_fast: drop-fast-sources
views-7bank: 7bank-sources
views-wide: wide-sources
views-base views-drop views-fast views-drop_fast views-7bank views-wide: views-%:
	@$(MAKE) --no-print-directory view-revision REVISION=$*

view-revision:
	@[ -n "$(filter base drop fast drop_fast 7bank wide,$(REVISION))" ] || { echo "views: REVISION is base, drop, fast, drop_fast, 7bank or wide, not '$(REVISION)'"; exit 1; }
	@for file in $(VIEW_ODB) $(VIEW_GDS); do \
		[ -f $$file ] || { echo "views: $$file is missing, the final stage has not run"; exit 1; }; done
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	sha256sum $(VIEW_ODB) $(VIEW_GDS) $(wildcard $(VIEW_SPEF)) > $(VIEWS_DIR)/logs/inputs.sha256

# copies of the layout, the parasitics and the sign-off constraints
	cp $(VIEW_GDS) $(VIEWS_DIR)/$(TOP).gds
	if [ -f $(VIEW_SPEF) ]; then cp $(VIEW_SPEF) $(VIEWS_DIR)/$(TOP).spef; fi
	cp $(VIEW_CONSTRAINTS)/func.sdc constraints/shift.sdc $(VIEW_CONSTRAINTS)/flow.sdc $(VIEWS_DIR)

# abstract, netlist, and parasitics where the flow wrote none
	$(VIEW_ENV) VIEW_STEP=layout $(LAYOUT_VIEWS) flow/views.tcl > $(VIEWS_DIR)/logs/layout.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/logs/layout.log; exit 1; }

# scan chain order for test pattern generation, traced on the final database
# and compared with the chains that a shift simulation of the netlist view
# flushes
	SCAN_ODB=$(VIEW_ODB) SCAN_CHAINS=$(VIEW_CHAINS) $(LAYOUT_VIEWS) flow/scan_chains.tcl \
		> $(VIEWS_DIR)/logs/scan_chains.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/scan_chains.log; exit 1; }
	python3 scripts/scan_shift --netlist $(VIEWS_DIR)/$(TOP).v --simulator '$(SIMULATE)' \
		--liberty-dir $(PLATFORM_DIR)/lib/NLDM --sram-model model/$(SRAM_MASTER).sv --bench tests/scan_shift_tb.sv \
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
UNIT_PICTURE ?= runs/$(TOP)$(if $(filter drop fast drop_fast 7bank wide,$(REVISION)),_$(REVISION))_units.png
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

# metal-only ECO of the rehearsal change on the drop's final layout
# The patch logic is synthesized onto the masters of the spare cells, each of
# its cells is given a spare, and only wiring changes: the edits and the
# routing of the touched nets, a timing check on extracted wires, then the
# final report and GDS. No cell is added, removed or moved.
REHEARSAL_WORK = build/rehearsal/eco
REHEARSAL_RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/rehearsal
REHEARSAL_REPORTS = $(FLOW_DIR)/reports/asap7/$(TOP)/rehearsal
REHEARSAL_START = $(FINAL_RESULTS_drop)
SPARE_MASTERS = $(shell awk '/^set (spare|register)_kinds/ { inside = 1; next } /^}/ { inside = 0 } inside { print $$2 }' \
	flow/spares.tcl | sort -u)
METAL_ECO_ENV = ECO_SOURCE=$(REHEARSAL_START) ECO_PATCH_NETLIST=$(REHEARSAL_WORK)/patch.v \
	ECO_BINDINGS=eco/rehearsal/bindings ECO_EDITS=$(REHEARSAL_WORK)/edits.tcl
METAL_ECO_FLOW = $(METAL_ECO_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/drop.mk \
	OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS='$(DONT_USE_CELLS)' FLOW_VARIANT=rehearsal
.PHONY: rehearsal-eco rehearsal-patch rehearsal-route rehearsal-timing rehearsal-equiv rehearsal-signoff

rehearsal-eco: $(REHEARSAL_RESULTS)/6_final.gds
rehearsal-patch: $(REHEARSAL_RESULTS)/7_1_patch.odb
rehearsal-route: $(REHEARSAL_RESULTS)/7_2_route.odb
rehearsal-timing: $(REHEARSAL_RESULTS)/6_1_fill.odb

# The stages redo when the drop's final layout changes in content.
$(REHEARSAL_WORK)/start.sha: FORCE
	@mkdir -p $(@D)
	@[ -f $(REHEARSAL_START)/6_final.odb ] || { echo "rehearsal: the drop's final layout is missing (make drop-eco)"; exit 1; }
	@sha256sum $(REHEARSAL_START)/6_final.odb $(REHEARSAL_START)/6_1_fill.sdc $(REHEARSAL_START)/6_final.spef > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stage 1: the patch logic on the spare masters, mapped onto spares
# Synthesis maps the patch's flip-flops to the plain twin of the spare scan
# flop, which the mapping gives a spare scan flop.
$(REHEARSAL_WORK)/patch.v: eco/rehearsal/delta.sv flow/spares.tcl tools/patch_synth.tcl
	mkdir -p $(@D)
	$(PATCH_SYNTH) $@ cc_rehearsal_delta eco/rehearsal/delta.sv $(patsubst SDFHx1,DFFHQNx1,$(SPARE_MASTERS)) \
		> $(REHEARSAL_WORK)/patch_synth.log 2>&1 \
		|| { tail -20 $(REHEARSAL_WORK)/patch_synth.log; exit 1; }
$(REHEARSAL_RESULTS)/7_1_patch.odb $(REHEARSAL_WORK)/edits.tcl: $(REHEARSAL_WORK)/patch.v eco/rehearsal/bindings \
		flow/metal_eco_map.tcl flow/metal_eco_edit.tcl $(REHEARSAL_WORK)/start.sha
	rm -rf $(REHEARSAL_RESULTS) $(REHEARSAL_REPORTS) && mkdir -p $(REHEARSAL_RESULTS)
	$(METAL_ECO_FLOW) run RUN_SCRIPT=flow/metal_eco_map.tcl > $(REHEARSAL_WORK)/patch.log 2>&1 \
		|| { tail -20 $(REHEARSAL_WORK)/patch.log; exit 1; }
	@cat $(REHEARSAL_REPORTS)/7_1_patch.rpt

# stage 2: the edits on the routed database and the touched nets routed again
$(REHEARSAL_RESULTS)/7_2_route.odb: $(REHEARSAL_RESULTS)/7_1_patch.odb flow/metal_eco_route.tcl flow/fastroute.tcl
	$(METAL_ECO_FLOW) run RUN_SCRIPT=flow/metal_eco_route.tcl > $(REHEARSAL_WORK)/route.log 2>&1 \
		|| { tail -20 $(REHEARSAL_WORK)/route.log; exit 1; }
	@grep -h "FLW-0981\|Number of violations" $(REHEARSAL_WORK)/route.log | tail -2

# stage 3: timing on extracted wires
$(REHEARSAL_RESULTS)/6_1_fill.odb: $(REHEARSAL_RESULTS)/7_2_route.odb flow/metal_eco_timing.tcl flow/hold_repair.tcl
	$(METAL_ECO_FLOW) run RUN_SCRIPT=flow/metal_eco_timing.tcl > $(REHEARSAL_WORK)/timing.log 2>&1 \
		|| { tail -20 $(REHEARSAL_WORK)/timing.log; exit 1; }
	@sed -n '1,10p' $(REHEARSAL_REPORTS)/7_3_timing.rpt

# stage 4: final report and GDS
$(REHEARSAL_RESULTS)/6_final.gds: $(REHEARSAL_RESULTS)/6_1_fill.odb
	$(METAL_ECO_FLOW) do-6_report do-gds > $(REHEARSAL_WORK)/finish.log 2>&1 || { tail -20 $(REHEARSAL_WORK)/finish.log; exit 1; }
	@cat $(REHEARSAL_REPORTS)/6_timing.rpt

# equivalence of the patched netlist with the rehearsal RTL, before routing
# The patch's flip-flops sit in spare flops, whose names match no register of
# the RTL. The map from stage 1's report gives each spare the name that
# synthesis of the rehearsal RTL gives its register, and the check reads a
# copy of the netlist with these names. The rehearsal's synthesis gives the
# hints, because the drop's lead from the drop's RTL.
# REHEARSAL_EQUIV_CASE names a patch to that copy, a bad input that the
# check must fail, and the check then runs in its own folder.
# REHEARSAL_EQUIV_TIE=1 drives axi_clk from clk on both sides, so that one
# clock drives every register, in folders of its own.
REHEARSAL_REGISTER_MAP = $(REHEARSAL_WORK)/register_map.txt
REHEARSAL_EQUIV_CASE ?=
REHEARSAL_EQUIV_TIE ?=
REHEARSAL_EQUIV_DIR = build/rehearsal/equivalence$(if $(REHEARSAL_EQUIV_TIE),_tie)
REHEARSAL_CASE_DIR = $(REHEARSAL_EQUIV_DIR)_case
rehearsal-equiv: rehearsal-sources rehearsal-synth $(REHEARSAL_RESULTS)/7_1_patch.odb
	python3 scripts/eco_register_map map --report $(REHEARSAL_REPORTS)/7_1_patch.rpt \
		--patch-netlist $(REHEARSAL_WORK)/patch.v --synthesized build/rehearsal/synth/$(TOP).v --out $(REHEARSAL_REGISTER_MAP)
ifneq ($(REHEARSAL_EQUIV_CASE),)
	rm -rf $(REHEARSAL_CASE_DIR) && mkdir -p $(REHEARSAL_CASE_DIR)
	cp $(REHEARSAL_RESULTS)/7_1_patch.v $(REHEARSAL_CASE_DIR)/7_1_patch.v
	patch -s --no-backup-if-mismatch $(REHEARSAL_CASE_DIR)/7_1_patch.v < $(REHEARSAL_EQUIV_CASE)
endif
	@$(MAKE) --no-print-directory REVISION=rehearsal equiv-netlist EQUIV_REGISTER_MAP=$(REHEARSAL_REGISTER_MAP) \
		$(if $(REHEARSAL_EQUIV_TIE),EQUIV_TIE=axi_clk=clk) \
		$(if $(REHEARSAL_EQUIV_CASE),EQUIV_NETLIST=$(REHEARSAL_CASE_DIR)/7_1_patch.v EQUIV_DIR=$(REHEARSAL_CASE_DIR)/check,EQUIV_NETLIST=$(REHEARSAL_RESULTS)/7_1_patch.v EQUIV_DIR=$(REHEARSAL_EQUIV_DIR))
.PHONY: equiv-netlist
equiv-netlist:
	$(EQUIV_RECIPE)

# the rehearsal's sign-off, on the patched layout
rehearsal-signoff: rehearsal-sources rehearsal-synth $(REHEARSAL_RESULTS)/6_final.gds
	mkdir -p build/rehearsal/signoff
	signoff run signoff/$(TOP)_rehearsal.toml --out build/rehearsal/signoff/full -j $(SIGNOFF_JOBS) > build/rehearsal/signoff/full.log 2>&1; \
		status=$$?; tail -1 build/rehearsal/signoff/full.log; exit $$status

# The 1.1 layouts take release 1.0's slot in the chip floorplan. Release
# 1.0's base layout is rebuilt from its commit, and sign-off's frozen check
# compares each final layout's ports, pins, pin order and outline with it.
RELEASE_1_0 = 0afa63b
SLOT_DEF ?= build/release_1_0/layout/6_final.def
.PHONY: slot-check
build/release_1_0/layout/6_final.def:
	rm -rf build/release_1_0 && mkdir -p build/release_1_0/src build/release_1_0/layout
	git archive $(RELEASE_1_0) | tar -x -C build/release_1_0/src
	$(MAKE) -C build/release_1_0/src eco > build/release_1_0/make.log 2>&1 || { tail -20 build/release_1_0/make.log; exit 1; }
	cp build/release_1_0/src/build/flow/results/asap7/cc_engine/eco/6_final.def $@
slot-check: $(SLOT_DEF)
	@status=0; for final in eco drop_eco; do \
		signoff run signoff/$(TOP)_slot.toml -D slot=$(SLOT_DEF) -D final=$$final --only frozen --out build/slot/$$final \
			> build/slot_$$final.log 2>&1 || status=1; \
		grep -h "frozen" build/slot_$$final.log; done; exit $$status
