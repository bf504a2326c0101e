# Synthesis and layout commands of the mud_top flow, with all their options

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
THREADS := 8
empty :=
space := $(empty) $(empty)
comma := ,
GATESYN := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr

# IHP views for synthesis: slow corner, standard cells before the SRAMs. The standard cells' Liberty
# is the flow platform's release (0.1.3), which the layout and sign-off time with. The kit's libs.ref
# holds 0.1.4, whose tables differ: on one placement the clock tree read 3.72 ns there and 2.71 here.
IHP_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
IHP_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
IHP_TECH_LEF := $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
IHP_SYNTH_LIBERTY := $(IHP_CELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(IHP_SRAMS),$(IHP_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
# Scan flops come in at the floorplan. The RTL's clock gates are instantiated, so gatesyn keeps them.
IHP_SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Options of the layout tool's own, which the flow's scripts take through these variables.
# Its tree builder trades skew for slack unless -max_skew bounds it. At 0.35 ns the registers
# behind the lanes' clock gates were clocked up to 0.38 ns after the engine's, which their result
# paths into the engine could not spare; 0.12 ns keeps the gated branches level with the rest.
export CTS_TOOL_ARGS := -max_skew 0.12
# The clock trunk's nets are kept to Metal4 and Metal5 by its per-net layer command, sourced by
# flow/clock_tree.tcl with the trunk's nets in ::trunk_net_names.
export CLOCK_TRUNK_LAYERS_TCL := $(PROJECT_ROOT)/tools/clock_trunk_layers.tcl

# sky130 reference views
SKY130_REF := $(PDK_ROOT)/sky130A/libs.ref
SKY130_TECH_LEF := $(SKY130_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SKY130_SYNTH_LIBERTY := $(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(SKY130_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(SKY130_REF)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SKY130_SYNTH_DONT_USE := sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__probe_p_8 \
  sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# gatesyn: $(1) output folder, $(2) Liberty, $(3) LEF, $(4) dont_use, $(5) SDC, $(6) RTL files,
# $(7) top module (mud_top if empty), $(8) parameters as NAME=VALUE, $(9) folder for the inner stages
synthesis_run = mkdir -p $(1) && SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(or $(7),mud_top) SYNTH_PARAMETERS="$(8)" \
  SYNTH_STAGES="$(9)" \
  SYNTH_LIBERTY="$(2)" SYNTH_LEF="$(3)" SYNTH_DONT_USE="$(4)" SYNTH_SDC="$(5)" SYNTH_FILES="$(6)" \
  SYNTH_DIR="$(1)" SYNTH_NETLIST="$(1)/$(or $(7),mud_top).v" \
  $(GATESYN) $(PROJECT_ROOT)/tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# gatesyn's warning for an SDC line that names nothing or can't run
SYNTH_UNMATCHED_SDC = SDC-002

# Layout: the stock flow on laypnr. The netlist and SDC are put in place beforehand, so that
# the flow takes them as given and does not rerun its own synthesis.
# flow/config.mk sets OPENROAD_EXE to $(LAYOUT_TOOL) and NUM_CORES to $(THREADS).
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(abspath $(1)) \
  -o $(2)/1_2_yosys.v -o $(2)/1_2_yosys.sdc $(3)

# Equivalence of the placed netlist, the flow's last before routing, with the RTL, by eqcheck. The
# netlist is written from the placed DEF, with the scan chains stitched. It refuses paths through a
# symbolic link (build/ is one) and inputs in its working folder, so it runs in the real folder
# with its inputs one folder below. Both clocks are listed and control_rule is off, so glitches and
# crossings go unchecked. The scan outputs come off the reference and off a copy of the netlist.
EQUIVALENCE_DIR = $(shell readlink -f $(PROJECT_ROOT)/build)/mud_top/equivalence
EQUIVALENCE_BUDGET ?= 1200
EQUIVALENCE_LIBERTY = $(IHP_SYNTH_LIBERTY)
# A bad input for the check itself: EQUIVALENCE_BAD=1 turns the netlist copy's first sg13g2_and2_1
# into an sg13g2_or2_1 (same pins), which must end NOT-EQUIVALENT (exit 1).
EQUIVALENCE_BAD ?=
EQUIVALENCE_BAD_EDIT = $(if $(EQUIVALENCE_BAD),-e '0$(comma)/^ sg13g2_and2_1 /s// sg13g2_or2_1 /')

.PHONY: equivalence
EQUIVALENCE_DEF ?= $(PLACED_DEF)
equivalence: $(EQUIVALENCE_DEF)
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE_DIR)/in/stages
	$(call def_netlist,$(EQUIVALENCE_DEF),$(EQUIVALENCE_DIR)/placed.v)
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[8:0\] scan_out;/ wire [8:0] scan_out;/' $(EQUIVALENCE_BAD_EDIT) \
	  $(EQUIVALENCE_DIR)/placed.v > $(EQUIVALENCE_DIR)/in/netlist.v
	grep -q '^ wire \[8:0\] scan_out;' $(EQUIVALENCE_DIR)/in/netlist.v
	$(GATESYN) ref --top mud_top --threads $(THREADS) $(foreach library,$(EQUIVALENCE_LIBERTY),--lib $(library)) \
	  --remove-port scan_out --findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/reference.v \
	  $(IHP_RTL) > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'mud_top'"; \
	  echo "verilog_design2_top: 'mud_top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && /usr/bin/time -f "eqcheck wall %e s, peak %M kB" eqcheck --config job.yaml \
	  > run.log 2>&1; status=$$?; tail -5 run.log; echo "eqcheck exit $$status"; exit $$status
