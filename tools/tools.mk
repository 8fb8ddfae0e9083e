# ------------------------------------------------------------------------------
# tools.mk : command lines of the synthesis, layout and equivalence tools
# ------------------------------------------------------------------------------
#
# Every command that names a tool of the flow stands here, so that a change of
# tools touches this folder alone. Runs use a fixed thread count: results then
# repeat exactly.

THREADS := 8

# Tool versions, part of every stage's input hash
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# Synthesis: $(1) file list, $(2) constraints, $(3) output folder
synthesize = gatesyn tools/synth.tcl flow/settings $(1) "$(2)" $(3) $(THREADS) 2> $(3)/synth.log

# Synthesis with every unit kept apart, for the cell count per unit
synthesize_units = gatesyn tools/synth_units.tcl flow/settings $(1) "$(2)" $(3) $(THREADS) 2> $(3)/synth.log

# Synthesis of one module alone at the slow corner, for a cell count: $(1) top,
# $(2) sources, $(3) netlist
synthesize_alone = gatesyn --top $(1) --lib $(SLOW_LIB) --lef $(word 1,$(CELL_LEFS)) --threads $(THREADS) \
    --same-polarity -o $(3) $(2) 2> $(3).log

# Synthesis ends with its summary message: $(1) output folder
synthesis_finished = grep FLOW-040 $(1)/synth.log

# Hierarchical view of the elaborated design: $(1) file list, $(2) output
elaborate = gatesyn elab --top $(DESIGN) --keep-hier --lib $(SLOW_LIB) --lib $(SRAM_LIB) -o $(2) $$(cat $(1))

# Layout: $(1) script, $(2) log
layout = laypnr -threads $(THREADS) -no_splash -log $(2) -exit $(1) > /dev/null

# Equivalence: the reference of the RTL without the scan outputs, and the job
reference = gatesyn ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
    --findings $(2).found -o $(2) $$(cat $(1))
equivalence = cd $(1) && eqcheck --config job.yaml

# Job file of the equivalence check, in the folder of $(1). Clocks are all four
# ports; scan_en is held low, so the stitched chains are idle. An x that the
# RTL leaves open may take any value where the reference's findings name one.
define equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: ['$$(realpath $(SLOW_LIB))', '$$(realpath $(SRAM_LIB))']"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'ts_clk', 'axi_clk', 'scan_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(dir $(1))in/reference.v.found; then \
	      echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "log_file: eqcheck.log"; \
	  echo "report_json: eqcheck.json"; \
	} > $(1)
endef
