# Own checks: netlists written by laypnr and simulations in Poppy

POPPY := poppy
CHECK_THREADS := 4

# Netlist of a placed DEF, a laypnr session: $(1) DEF, $(2) netlist
IHP_NETLIST_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(IHP_SRAMS),$(IHP_REF)/sg13g2_sram/lef/$(sram).lef)
def_netlist = NETLIST_LEFS="$(IHP_NETLIST_LEFS)" NETLIST_DEF=$(1) NETLIST_OUT=$(2) \
  $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/def_to_verilog.tcl \
  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# Kit models of the IHP SRAMs, in their functional form
IHP_SRAM_VERILOG = $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach sram,$(IHP_SRAMS),$(IHP_REF)/sg13g2_sram/verilog/$(sram).v)

# RTL in four states from X, with the kit's cell models as a library: $(1) top, $(2) files, $(3) log
four_state_sim = $(POPPY) sim --threads $(CHECK_THREADS) --seed 1 --top $(1) +define+FUNCTIONAL -nospecify \
  -v $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(IHP_SRAM_VERILOG) $(2) > $(3) 2>&1

# RTL unit bench in four states: $(1) top, $(2) files, $(3) log
rtl_sim = $(POPPY) sim --threads $(CHECK_THREADS) --seed 1 --timescale 1ns/1ps --top $(1) $(2) > $(3) 2>&1

# Netlists in two states through Poppy's Verilator interface, every register and memory starting
# at random: $(1) build folder, $(2) top, $(3) files
netlist_build = $(POPPY) verilate --binary --timing -j $(CHECK_THREADS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --Mdir $(1) --top-module $(2) -o sim $(3) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
# $(1) build folder, $(2) plusargs; the exit status is printed last, for runs whose output is filtered
netlist_run = { $(1)/sim +verilator+seed+1 +verilator+rand+reset+2 $(2) 2>&1; echo "exit $$?"; }

# Equivalence of a changed copy of one unit with that unit's RTL, by eqcheck: the copy is
# synthesized alone and proved against gatesyn's reference of the unit. MUTANT picks the copy
# (soft_erasure, corr_read_enable). Macros are compared at their pins. eqcheck refuses a path
# through the build link and inputs in its working folder, so it runs in the real folder with
# the inputs one folder below. Only exit 0 is a pass.
MUTANT_UNITS = soft_erasure:soft_output:rtl/soft_output.sv \
  corr_read_enable:mem_1p_256x64:rtl/kit/ihp/mem_1p_256x64.sv
mutant_field = $(word $(1),$(subst :, ,$(filter $(MUTANT):%,$(MUTANT_UNITS))))
MUTANT_EQUIVALENCE_DIR = $(shell readlink -f $(PROJECT_ROOT)/build)/checks/mutant_equivalence/$(MUTANT)
MUTANT_COPY = $(MUTANT_DIR)/$(MUTANT)/$(notdir $(call mutant_field,3))

.PHONY: mutant-equivalence
mutant-equivalence: THREADS := $(CHECK_THREADS)
mutant-equivalence:
	test -n "$(call mutant_field,2)" || { echo "MUTANT must be one of: $(foreach unit,$(MUTANT_UNITS),$(firstword $(subst :, ,$(unit))))"; exit 1; }
	$(MAKE) --no-print-directory $(MUTANT_COPY)
	rm -rf $(MUTANT_EQUIVALENCE_DIR) && mkdir -p $(MUTANT_EQUIVALENCE_DIR)/in
	$(call synthesis_run,$(MUTANT_EQUIVALENCE_DIR),$(IHP_SYNTH_LIBERTY),$(IHP_TECH_LEF),$(IHP_SYNTH_DONT_USE),constraints/unit.sdc,$(MUTANT_COPY),$(call mutant_field,2),,$(MUTANT_EQUIVALENCE_DIR)/in/stages)
	mv $(MUTANT_EQUIVALENCE_DIR)/$(call mutant_field,2).v $(MUTANT_EQUIVALENCE_DIR)/in/netlist.v
	$(GATESYN) ref --top $(call mutant_field,2) --threads $(THREADS) $(foreach library,$(IHP_SYNTH_LIBERTY),--lib $(library)) \
	  --findings $(MUTANT_EQUIVALENCE_DIR)/in/findings.txt -o $(MUTANT_EQUIVALENCE_DIR)/in/reference.v \
	  $(call mutant_field,3) > $(MUTANT_EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(MUTANT_EQUIVALENCE_DIR)/reference.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(call mutant_field,2)'"; \
	  echo "verilog_design2_top: '$(call mutant_field,2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(IHP_SYNTH_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(MUTANT_EQUIVALENCE_DIR)/job.yaml
	cd $(MUTANT_EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E "Found difference|Verdict" run.log; echo "eqcheck exit $$status"; exit $$status
