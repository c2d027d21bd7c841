LAYOUT_EXE := $(shell command -v laypnr)

# the tools that this machine provides and no registry serves
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy signoff openroad verilator; do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
comma := ,
space := $(subst ,, )

# synthesis: NETLIST REPORTS STAGES SDC TOP SOURCES..
SYNTH = DONT_USE_CELLS='$(DONT_USE_CELLS)' SYNTH_PARAMETERS='$(PARAMETERS)' SRAM_MASTER=$(SRAM_MASTER) \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# layout: the stock flow's make, and plain scripts
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS='$(DONT_USE_CELLS)'
LAYOUT = $(LAYOUT_EXE) -exit -no_init -threads 8
LAYOUT_VIEWS = $(LAYOUT_EXE) -exit -no_init -threads 4

# constraints that name nothing, as the timer reports them: LOG
UNMATCHED = grep -h -E '\[WARNING STA-036[0-9]\].* not found'

# equivalence of the placed netlist with the RTL
# The job runs in the real folder behind the build link, with its inputs one
# folder below, and the scan outputs leave both sides. eqcheck pairs
# registers by name, so a metal-only patch's copy of the netlist gives each
# spare flop that holds a register of the RTL the name of that register in
# the synthesized RTL (EQUIV_REGISTER_MAP). The hints must come from a
# synthesis of the same RTL: the drop's stages, given to the rehearsal's
# check, did not serve (ladder: budget-exhausted).
# EQUIV_TIE=PORT=DRIVER makes the clock input PORT a wire driven by DRIVER in
# both copies and in the hints, and takes it off the job's clocks. eqcheck
# counts the ticks of reset_cycles only where one clock drives every register
# of both designs, and reads no hint whose ports differ from the golden's.
EQUIV_CLOCKS = clk axi_clk
equiv_tied = $(word 1,$(subst =, ,$(EQUIV_TIE)))
equiv_driver = $(word 2,$(subst =, ,$(EQUIV_TIE)))
equiv_tie_script = my ($$port, $$driver) = qw($(equiv_tied) $(equiv_driver)); \
	s/,\s*\Q$$port\E\b(?=\s*[,)])|\b\Q$$port\E\s*,\s*// or die "no port $$port\n"; \
	if (/^\s*wire\s+\Q$$port\E\s*;/m) { s/^\s*input\s+\Q$$port\E\s*;\n//m or die "no input $$port\n" } \
	else { s/^(\s*)input(\s+\Q$$port\E\s*;)/$$1wire$$2/m or die "no input $$port\n" } \
	s/^endmodule\b/  assign $$port = $$driver;\nendmodule/m or die "no endmodule\n";
define EQUIV_RECIPE
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
gatesyn ref --top $(TOP) $(foreach p,$(PARAMETERS),-G $(p)) --threads 8 \
	$(foreach l,$(EQUIV_LIBS),--lib $(l)) --remove-port scan_out \
	--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL)
perl -0pe 's/,\s*scan_out\b(?=\s*[,)])|\bscan_out\s*,\s*//; s/^(\s*)output(\s.*\bscan_out;)/$$1wire$$2/m' \
	$(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
$(if $(EQUIV_REGISTER_MAP),python3 scripts/eco_register_map rename --map $(EQUIV_REGISTER_MAP) --netlist $(EQUIV_DIR)/in/net.v --out $(EQUIV_DIR)/in/net.v)
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
[ -z "$(EQUIV_TIE)" ] || for design in $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/stages/*.v; do \
	perl -0pi -e '$(equiv_tie_script)' $$design || exit 1; done
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(EQUIV_LIBS),'$(l)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$(foreach c,$(filter-out $(equiv_tied),$(EQUIV_CLOCKS)),'$(c)'))]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "reset: {rst_n: 0, axi_rst_n: 0}"; \
  echo "reset_cycles: 4"; \
  echo "hints: ['in/stages']"; \
  echo "threads: 8"; \
  echo "budget_wall_s: 1200"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml
endef

# four-state simulation: the top module follows, then sources and plusargs
SIMULATE = poppy sim -nospecify --timescale 1ns/1ps --threads 4 --top

# synthesis of the logic of a metal-only patch onto the masters of the spare
# cells alone: NETLIST TOP SOURCE MASTERS..
PATCH_SYNTH = gatesyn --run-record $(REHEARSAL_WORK)/patch_run.json tools/patch_synth.tcl
