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
