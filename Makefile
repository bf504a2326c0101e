# mud_top: synthesis, layout and sign-off

DESIGN_JSON ?= designs/mud_top.json
SKY130_JSON ?= designs/mud_top_sky130.json
BUILD ?= build/mud_top
SKY130_BUILD ?= build/mud_top_sky130
FLOW_DIR := $(BUILD)/flow
FLOW_RESULTS := $(abspath $(FLOW_DIR))/results/ihp-sg13g2/mud_top/base
FLOW_LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/mud_top/base
FLOW_REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/mud_top/base
PLACED_DEF := $(FLOW_DIR)/mud_top_placed.def
FUNC_SDC ?= constraints/func.sdc
FLOW_SDC ?= constraints/flow.sdc

include tools/flow.mk
include tools/reports.mk
include tools/checks.mk

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# A stamp is rewritten only when the content of its inputs changes, so stages follow content, not
# dates. The file names are left out, so that a build folder can be moved without a rebuild.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d ' ' -f 1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: all synth synth-sky130 place cts grt route gds clock-report picture signoff ci-place check-floorplan core-size FORCE
all: gds

# Synthesis, IHP
IHP_RTL = $(call rtl_files,$(DESIGN_JSON))
IHP_SYNTH_INPUTS = $(IHP_RTL) $(FUNC_SDC) tools/synth.tcl tools/flow.mk

synth: $(BUILD)/synth/mud_top.v

$(BUILD)/synth/inputs.sha: FORCE
	$(call update_stamp,$(IHP_SYNTH_INPUTS),$(IHP_SYNTH_LIBERTY) $(IHP_SYNTH_DONT_USE))

$(BUILD)/synth/mud_top.v: $(BUILD)/synth/inputs.sha
	$(call synthesis_run,$(@D),$(IHP_SYNTH_LIBERTY),$(IHP_TECH_LEF),$(IHP_SYNTH_DONT_USE),$(FUNC_SDC),$(IHP_RTL),,,$(@D)/stages)
	@grep -E "FLOW-040|^cells|^area" $(@D)/synth.log

# Synthesis, sky130 reference
SKY130_RTL = $(call rtl_files,$(SKY130_JSON))
SKY130_SYNTH_INPUTS = $(SKY130_RTL) constraints/sky130.sdc constraints/func.sdc tools/synth.tcl tools/flow.mk

synth-sky130: $(SKY130_BUILD)/synth/mud_top.v

$(SKY130_BUILD)/synth/inputs.sha: FORCE
	$(call update_stamp,$(SKY130_SYNTH_INPUTS),$(SKY130_SYNTH_LIBERTY) $(SKY130_SYNTH_DONT_USE))

$(SKY130_BUILD)/synth/mud_top.v: $(SKY130_BUILD)/synth/inputs.sha
	$(call synthesis_run,$(@D),$(SKY130_SYNTH_LIBERTY),$(SKY130_TECH_LEF),$(SKY130_SYNTH_DONT_USE),constraints/sky130.sdc,$(SKY130_RTL))
	@grep -E "FLOW-040|^cells|^area" $(@D)/synth.log

# Floorplan, grid, scan and placement: every stage is redone when any input changes
LAYOUT_INPUTS = $(BUILD)/synth/mud_top.v $(FUNC_SDC) $(FLOW_SDC) flow/config.mk flow/tracks.tcl \
  flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl flow/place_timing.tcl flow/rc_corners.tcl flow/scan_tree_hold.tcl flow/after_global_place.tcl tools/flow.mk
# The layout reads the flow's SDC, which takes the functional one from MUD_FUNC_SDC
LAYOUT_VARIABLES = MUD_BUILD=$(abspath $(BUILD)) MUD_FUNC_SDC=$(abspath $(FUNC_SDC))

place: $(PLACED_DEF)

$(FLOW_DIR)/inputs.sha: $(BUILD)/synth/mud_top.v FORCE
	$(call update_stamp,$(LAYOUT_INPUTS),$(CELL_AREA))

$(PLACED_DEF): $(FLOW_DIR)/inputs.sha
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(BUILD)/synth/mud_top.v $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call layout_flow,$(FLOW_DIR),$(FLOW_RESULTS),$(LAYOUT_VARIABLES) place)
	$(call layout_flow,$(FLOW_DIR),$(FLOW_RESULTS),$(LAYOUT_VARIABLES) 3_place.odb.def)
	cp $(FLOW_RESULTS)/3_place.odb.def $@

# Later stages: each restarts from the database of the stage before it, and is redone when its
# own settings change or that database is newer
CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
GRT_ODB := $(FLOW_RESULTS)/5_1_grt.odb
ROUTED_ODB := $(FLOW_RESULTS)/5_route.odb
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(FINAL_DEF)
gds: $(FINAL_GDS)

$(FLOW_DIR)/cts.sha: FORCE
	$(call update_stamp,flow/cts.mk flow/clock_tree.tcl flow/rc_corners.tcl tools/clock_trunk_layers.tcl,)

$(CTS_ODB): $(FLOW_DIR)/cts.sha $(PLACED_DEF)
	$(call layout_flow,$(FLOW_DIR),$(FLOW_RESULTS),$(LAYOUT_VARIABLES) do-cts)

$(FLOW_DIR)/grt.sha: FORCE
	$(call update_stamp,flow/global_route.mk flow/global_route.tcl flow/antennas.tcl flow/rc_corners.tcl,)

$(GRT_ODB): $(FLOW_DIR)/grt.sha $(CTS_ODB)
	$(call layout_flow,$(FLOW_DIR),$(FLOW_RESULTS),$(LAYOUT_VARIABLES) do-grt)

$(FLOW_DIR)/route.sha: FORCE
	$(call update_stamp,flow/detail_route.mk,)

$(ROUTED_ODB): $(FLOW_DIR)/route.sha $(GRT_ODB)
	$(call layout_flow,$(FLOW_DIR),$(FLOW_RESULTS),$(LAYOUT_VARIABLES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Final database, DEF, netlist and extraction for sign-off
$(FINAL_DEF): $(ROUTED_ODB)
	$(call layout_flow,$(FLOW_DIR),$(FLOW_RESULTS),$(LAYOUT_VARIABLES) do-finish)

$(FINAL_GDS): $(FINAL_DEF)
	$(call layout_flow,$(FLOW_DIR),$(FLOW_RESULTS),$(LAYOUT_VARIABLES) do-gds)

# ECO: timing repair of the routed block against sign-off's own extraction of it. Sign-off's
# timing run fails while slack is missed, so only its parasitics are required of it.
ECO_RESULTS := $(abspath $(FLOW_DIR))/results/ihp-sg13g2/mud_top/eco
ECO_SPEF_DIR := $(BUILD)/eco/signoff_before/parasitics
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.05
ECO_VARIABLES = $(LAYOUT_VARIABLES) FLOW_VARIANT=eco ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
ECO_DEF := $(ECO_RESULTS)/6_final.def
ECO_GDS := $(ECO_RESULTS)/6_final.gds

.PHONY: eco
eco: $(ECO_GDS)

$(ECO_SPEF_DIR)/slow_1p08V_125C.spef: $(FINAL_GDS)
	signoff run signoff/mud_top.toml --only slack -D variant=base -D build=$(BUILD) --out $(BUILD)/eco/signoff_before; test $$? -le 1
	test -s $@ && test -s $(@D)/fast_1p32V_m40C.spef

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_SPEF_DIR)/slow_1p08V_125C.spef flow/eco.tcl
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	$(call layout_flow,$(FLOW_DIR),$(FLOW_RESULTS),$(ECO_VARIABLES) RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco run)
	test -s $@

$(ECO_GDS): $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call layout_flow,$(FLOW_DIR),$(FLOW_RESULTS),$(ECO_VARIABLES) do-6_report do-gds)

# Hand-off views of the ECO's layout: GDS, abstract LEF, netlist, and for each corner that sign-off
# extracts a SPEF and a timing model. The SPEFs are sign-off's own extraction of the layout, and each
# model is written from one of them in a session of its own, because with several corners loaded the
# fast model takes the slow clock-to-output. The models come from an SDC without the drivers assumed
# at the ports, which the chip's own cells replace. Every net is annotated from the SPEF, so those
# sessions take the platform's wire values, which have no typical corner of the flow's own. An SDC
# for each mode follows.
# The LEF, the models and the SDCs are committed in handoff/ and must equal these byte for byte, so
# the layout tool's version line is dropped and each gets the same header.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_EXTRACTION ?= $(BUILD)/handoff_extraction
HANDOFF_HEADER = mud_top hand-off view, generated by make handoff from the routed block after its ECO. Do not edit.
HANDOFF_MODES = func:$(FUNC_SDC) shift:constraints/shift.sdc
HANDOFF_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C typ:typ_1p20V_25C
HANDOFF_FAST_LIBERTY = $(IHP_CELL_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(IHP_SRAMS),$(IHP_REF)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
HANDOFF_TYP_LIBERTY = $(IHP_CELL_LIBERTY)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(IHP_SRAMS),$(IHP_REF)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
handoff_liberty = $(if $(filter slow,$(1)),$(IHP_SYNTH_LIBERTY),$(if $(filter fast,$(1)),$(HANDOFF_FAST_LIBERTY),$(HANDOFF_TYP_LIBERTY)))

# Sign-off empties its folder, so the log that marks the extraction done stands beside it.
$(HANDOFF_EXTRACTION).log: $(ECO_GDS)
	signoff run signoff/mud_top.toml --only parasitics --out $(HANDOFF_EXTRACTION) > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	mv $@.new $@

.PHONY: handoff
handoff: $(HANDOFF_EXTRACTION).log
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for pair in $(HANDOFF_CORNERS); do \
	  spef=$(HANDOFF_EXTRACTION)/parasitics/$${pair#*:}.spef; \
	  test -s $$spef || { echo "no extraction: $$spef"; exit 1; }; \
	  cp $$spef $(HANDOFF)/mud_top_$${pair%%:*}.spef; \
	done
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_abstract.odb
	grep -v '^set_driving_cell' $(ECO_RESULTS)/6_final.sdc > $(ECO_RESULTS)/6_abstract.sdc
	for corner in $(foreach pair,$(HANDOFF_CORNERS),$(firstword $(subst :, ,$(pair)))); do \
	  cp $(HANDOFF)/mud_top_$$corner.spef $(ECO_RESULTS)/6_abstract.spef; \
	  rm -f $(ECO_RESULTS)/mud_top_$$corner.lib; \
	  $(call layout_flow,$(FLOW_DIR),$(FLOW_RESULTS),$(ECO_VARIABLES) ABSTRACT_SOURCE=6_abstract CORNERS=$$corner LAYER_PARASITICS_FILE= do-generate_abstract) \
	    > $(HANDOFF)/abstract_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/abstract_$$corner.log; exit 1; }; \
	  grep -q "read_spef .*6_abstract.spef" $(HANDOFF)/abstract_$$corner.log || { echo "abstract_$$corner: SPEF not read"; exit 1; }; \
	  test -s $(ECO_RESULTS)/mud_top_$$corner.lib || exit 1; \
	  { echo '/* $(HANDOFF_HEADER) */'; sed '1{/generated-by/d}' $(ECO_RESULTS)/mud_top_$$corner.lib; } > $(HANDOFF)/mud_top_$$corner.lib; \
	done
	{ echo '# $(HANDOFF_HEADER)'; sed '1{/generated-by/d}' $(ECO_RESULTS)/mud_top.lef; } > $(HANDOFF)/mud_top.lef
	cp $(ECO_GDS) $(HANDOFF)/mud_top.gds
	HANDOFF_DB=$(ECO_RESULTS)/6_final.odb HANDOFF_NETLIST=$(HANDOFF)/mud_top.v \
	  $(LAYOUT_TOOL) -exit -no_init scripts/handoff_netlist.tcl > $(HANDOFF)/netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF)/netlist.log; exit 1; }
	@# Each mode's SDC is sourced on the final database and written out with its port budgets
	@# measured, so that it needs no helper and no variable.
	for pair in $(HANDOFF_MODES); do \
	  mode=$${pair%%:*}; \
	  HANDOFF_DB=$(ECO_RESULTS)/6_final.odb HANDOFF_SLOW_SPEF=$(HANDOFF)/mud_top_slow.spef HANDOFF_FAST_SPEF=$(HANDOFF)/mud_top_fast.spef \
	  HANDOFF_SOURCE_SDC=$${pair#*:} HANDOFF_SDC=$(HANDOFF)/$$mode.sdc HANDOFF_HEADER='$(HANDOFF_HEADER)' \
	  HANDOFF_SLOW_LIBERTY='$(IHP_SYNTH_LIBERTY)' HANDOFF_FAST_LIBERTY='$(HANDOFF_FAST_LIBERTY)' \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) scripts/handoff_sdc.tcl > $(HANDOFF)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF)/sdc_$$mode.log; exit 1; }; \
	  test -s $(HANDOFF)/$$mode.sdc || exit 1; \
	done
	ls -l $(HANDOFF)

# Each hand-off SDC read alone on the hand-off netlist and slow SPEF, with the slow views that the
# layout and sign-off time with (the flow platform's cell Liberty and LEF, the kit's SRAM views).
# HANDOFF_SDC_BAD=1 checks a copy of the functional SDC without ring_clk, which must fail.
HANDOFF_CHECK_DIR = $(CHECKS)/handoff
HANDOFF_CHECK_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(IHP_SRAMS),$(IHP_REF)/sg13g2_sram/lef/$(sram).lef)
HANDOFF_CHECK_LIBERTY = $(IHP_SYNTH_LIBERTY)
HANDOFF_CHECK_SDC ?= $(if $(HANDOFF_SDC_BAD),$(HANDOFF_CHECK_DIR)/func_bad.sdc,$(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc)

.PHONY: handoff-check
handoff-check:
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(if $(HANDOFF_SDC_BAD),sed '/^create_clock -name ring_clk /d' $(HANDOFF)/func.sdc > $(HANDOFF_CHECK_DIR)/func_bad.sdc \
	  && ! cmp -s $(HANDOFF)/func.sdc $(HANDOFF_CHECK_DIR)/func_bad.sdc)
	failed=0; \
	for sdc in $(HANDOFF_CHECK_SDC); do \
	  log=$(HANDOFF_CHECK_DIR)/$$(basename $$sdc .sdc).log; \
	  CHECK_SDC=$$sdc CHECK_NETLIST=$(HANDOFF)/mud_top.v CHECK_SPEF=$(HANDOFF)/mud_top_slow.spef \
	  CHECK_LEF='$(HANDOFF_CHECK_LEF)' CHECK_LIBERTY='$(HANDOFF_CHECK_LIBERTY)' \
	    $(LAYOUT_TOOL) -exit -no_init -threads 4 scripts/check_handoff_sdc.tcl > $$log 2>&1; \
	  result=$$?; grep -E '^HANDOFF SDC|^  |^note|constraints, ' $$log | tail -14; \
	  test $$result -eq 0 && grep -q '^HANDOFF SDC PASS' $$log || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "HANDOFF CHECK PASS"; else echo "HANDOFF CHECK FAIL"; exit 1; fi

# Timing models against the netlist they stand for: the worst setup and hold path of every port
# against each clock, timed on each corner's model and on the hand-off netlist with that corner's
# SPEF under the same constraints. The slacks must agree within MODEL_TOLERANCE, and every port
# but the clocks and scan_mode must be timed. MODEL_DIR picks other models, MODEL_NETLIST_DIR
# another netlist and SPEF.
MODEL_CHECK_DIR = $(CHECKS)/model
MODEL_DIR ?= $(HANDOFF)
MODEL_NETLIST_DIR ?= $(HANDOFF)
MODEL_TOLERANCE ?= 0.020
MODEL_CORNERS ?= slow fast typ

.PHONY: model-check
model-check:
	mkdir -p $(MODEL_CHECK_DIR)
	python3 scripts/model_wrapper.py $(MODEL_NETLIST_DIR)/mud_top.v $(MODEL_CHECK_DIR)/wrapper.v
	failed=0; \
	for corner in $(MODEL_CORNERS); do \
	  case $$corner in slow) liberty='$(IHP_SYNTH_LIBERTY)';; fast) liberty='$(HANDOFF_FAST_LIBERTY)';; *) liberty='$(HANDOFF_TYP_LIBERTY)';; esac; \
	  ARCS_SIDE=netlist ARCS_LIBERTY="$$liberty" ARCS_NETLIST=$(MODEL_NETLIST_DIR)/mud_top.v \
	  ARCS_SPEF=$(MODEL_NETLIST_DIR)/mud_top_$$corner.spef ARCS_OUT=$(MODEL_CHECK_DIR)/netlist_$$corner.txt \
	    $(LAYOUT_TOOL) -exit -no_init -threads 4 scripts/model_arcs.tcl > $(MODEL_CHECK_DIR)/netlist_$$corner.log 2>&1 \
	    || { tail -5 $(MODEL_CHECK_DIR)/netlist_$$corner.log; failed=1; continue; }; \
	  ARCS_SIDE=model ARCS_LIBERTY=$(MODEL_DIR)/mud_top_$$corner.lib ARCS_WRAPPER=$(MODEL_CHECK_DIR)/wrapper.v \
	  ARCS_OUT=$(MODEL_CHECK_DIR)/model_$$corner.txt \
	    $(LAYOUT_TOOL) -exit -no_init -threads 4 scripts/model_arcs.tcl > $(MODEL_CHECK_DIR)/model_$$corner.log 2>&1 \
	    || { tail -5 $(MODEL_CHECK_DIR)/model_$$corner.log; failed=1; continue; }; \
	  python3 scripts/compare_model_arcs.py --corner $$corner --tolerance $(MODEL_TOLERANCE) \
	    --model $(MODEL_CHECK_DIR)/model_$$corner.txt --netlist $(MODEL_CHECK_DIR)/netlist_$$corner.txt || failed=1; \
	done; \
	test $$failed -eq 0

# Instance and net names of the hand-off netlist against each hand-off SPEF
NETLIST_SPEF_DIR ?= $(HANDOFF)
.PHONY: netlist-spef-check
netlist-spef-check:
	python3 scripts/compare_netlist_spef.py $(NETLIST_SPEF_DIR)/mud_top.v $(wildcard $(NETLIST_SPEF_DIR)/mud_top*.spef)

# Insertion delay and skew of clk at the slow corner, over every register and macro clock pin.
# CLOCK_DB picks the database; a routed one is read with the flow's extraction beside it. The
# ECO's database is read a second time with sign-off's slow and fast SPEFs, those of the hand-off
# extraction, and each set of parasitics is held to the bounds. CLOCK_SIGNOFF_DIR names the
# parasitics folder of another sign-off run, for another database.
CLOCK_MAX_INSERTION ?= 2.7
CLOCK_MAX_SKEW ?= 0.6
CLOCK_DB ?= $(CTS_ODB)
CLOCK_REPORT ?= $(FLOW_REPORTS)/clock_$(basename $(notdir $(CLOCK_DB))).rpt
CLOCK_SIGNOFF_DIR ?= $(if $(filter $(ECO_RESULTS)/%,$(abspath $(CLOCK_DB))),$(HANDOFF_EXTRACTION)/parasitics)
clock-report: $(if $(filter $(HANDOFF_EXTRACTION)/%,$(CLOCK_SIGNOFF_DIR)),$(HANDOFF_EXTRACTION).log)
	$(call clock_report,$(CLOCK_DB),$(CLOCK_REPORT),$(CLOCK_MAX_INSERTION),$(CLOCK_MAX_SKEW),$(CLOCK_SIGNOFF_DIR))

# SRAM read paths (review row R13) on the ECO's layout, with the slow-corner extraction of a
# sign-off run on it
SRAM_SPEF ?= $(SIGNOFF_OUT)/mud_top/parasitics/slow_1p08V_125C.spef
.PHONY: sram-report
sram-report:
	$(call sram_report,$(ECO_RESULTS)/6_final.odb,$(SRAM_SPEF),$(FLOW_DIR)/reports/ihp-sg13g2/mud_top/eco/sram_paths.rpt)

# Picture of the routed layout for the documents; PICTURE_OUT names another file
PICTURE_OUT ?= doc/layout.png
picture: $(PICTURE_OUT)
$(PICTURE_OUT): $(ECO_DEF) scripts/layout_picture.tcl
	$(call layout_picture,$(ECO_DEF),$@)

# Static drop with the grid fed only at both ends of each TopMetal1 stripe, the plan's worst case.
# The configuration is written from the routed DEF, and sign-off judges its drop alone.
END_FED_CONFIG = signoff/mud_top_end_fed.toml
.PHONY: ir-end-fed
ir-end-fed:
	python3 scripts/ir_end_feed.py $(ECO_DEF) $(END_FED_CONFIG)
	signoff run $(END_FED_CONFIG) --only ir --out $(SIGNOFF_OUT)/end_fed

# Sign-off: every level from a clean build to GDS, the hand-off views, the project's own checks,
# then both configurations. The whole run of mud_top takes hours (DRC), so it runs beside the own
# checks; the current-density and end-fed checks read its IR tables and come after it.
# SIGNOFF_FLAGS passes --release to that run. A release compares its figures with runs/signoff.csv,
# which sign-off writes only in a run of its own: make signoff-record, then commit the file.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=
SKY130_CHECKS = lock,design,bench,coverage,mutants,gatesim,size,goals
# The sub-makes below are called through a copy of MAKE, so that make -n only prints these recipes.
SUBMAKE := $(MAKE) --no-print-directory
.PHONY: signoff
signoff: $(ECO_GDS) synth-sky130
	status=0; \
	$(SUBMAKE) handoff || status=1; \
	$(SUBMAKE) handoff-check || status=1; \
	$(SUBMAKE) model-check || status=1; \
	$(SUBMAKE) netlist-spef-check || status=1; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run signoff/mud_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mud_top > $(SIGNOFF_OUT)/mud_top.log 2>&1 & \
	whole=$$!; \
	$(SUBMAKE) check-floorplan || status=1; \
	$(SUBMAKE) clock-report || status=1; \
	$(SUBMAKE) clock-report CLOCK_DB=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(SUBMAKE) reset-check || status=1; \
	$(SUBMAKE) crossing-check || status=1; \
	$(SUBMAKE) two-node-check || status=1; \
	$(SUBMAKE) scan-check SCAN_DEF=$(ECO_DEF) || status=1; \
	$(SUBMAKE) gate-compare || status=1; \
	signoff run signoff/mud_top_sky130.toml --only $(SKY130_CHECKS) --out $(SIGNOFF_OUT)/mud_top_sky130 || status=1; \
	wait $$whole || status=1; \
	grep -E '^(PASS|FAIL|N/A|PEND|OPEN) |^ +fail|^figures|^SIGNOFF' $(SIGNOFF_OUT)/mud_top.log; \
	$(SUBMAKE) current-check CURRENT_IR=$(SIGNOFF_OUT)/mud_top/ir || status=1; \
	$(SUBMAKE) ir-end-fed || status=1; \
	exit $$status

# CI: synthesis and placement, failing on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or a supply pin without a net
ci-place: $(PLACED_DEF)
	python3 scripts/check_place.py --def $(PLACED_DEF) --logs $(FLOW_LOGS) --reports $(FLOW_REPORTS) \
	  $(foreach sram,$(IHP_SRAMS),--macro-lef $(IHP_REF)/sg13g2_sram/lef/$(sram).lef) \
	  --synth-log $(BUILD)/synth/synth.log --synth-pattern '$(SYNTH_UNMATCHED_SDC)'

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/config.mk \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(foreach sram,$(IHP_SRAMS),--lef $(IHP_REF)/sg13g2_sram/lef/$(sram).lef)

# Cell area for the outline at RTL freeze: synthesized cells, grown by the scan swap, tree and repair
CELL_GROWTH = 1.3
core-size: $(BUILD)/synth/mud_top.v
	@awk -v growth=$(CELL_GROWTH) '/RM_IHPSG13_/ { macros += $$2 } /^ +[0-9]+ +[0-9.]+ +cells$$/ { total = $$2 } \
	  END { printf "CELL_AREA = %.0f (synthesized cells %.0f um2 times %s)\n", (total - macros) * growth, total - macros, growth }' \
	  $(BUILD)/synth/cells.txt

# Units synthesized on their own, for the cell count: name, module and parameters
UNIT_BUILD ?= build/units
UNITS = solve_engine:solve_engine:LANES=8 \
  solve_engine_lanes4:solve_engine:LANES=4 solve_engine_lanes5:solve_engine:LANES=5 \
  solve_engine_lanes6:solve_engine:LANES=6 solve_engine_lanes7:solve_engine:LANES=7 \
  mac_lane:mac_lane: operand_file:operand_file:LANES=8 pivot_unit:pivot_unit: \
  corr_estimator:corr_estimator: despreader:despreader: despreader_pass3:despreader:PASS_USERS=3 code_store:code_store: sample_store:sample_store: \
  soft_output:soft_output: ring_slave:ring_slave: config_crossing:config_crossing: \
  window_sequencer:window_sequencer: \
  code_arbiter:memory_arbiter:REQUESTERS=3,ADDRESS_BITS=8,DATA_BITS=64 \
  corr_arbiter:memory_arbiter:REQUESTERS=2,ADDRESS_BITS=8,DATA_BITS=64 \
  vector_arbiter:memory_arbiter:REQUESTERS=3,ADDRESS_BITS=8,DATA_BITS=48 \
  mem_2p_512x32:mem_2p_512x32: mem_1p_256x64:mem_1p_256x64: mem_1p_256x48:mem_1p_256x48: \
  mud_top_lanes4:mud_top:LANES=4 mud_top_lanes5:mud_top:LANES=5 mud_top_lanes6:mud_top:LANES=6 \
  mud_top_lanes7:mud_top:LANES=7
unit_field = $(word $(2),$(subst :, ,$(subst ::,: :,$(1))))

.PHONY: units
units: $(foreach unit,$(UNITS),$(UNIT_BUILD)/$(call unit_field,$(unit),1)/cells.txt) $(BUILD)/synth/mud_top.v
	python3 scripts/cell_count.py --top $(BUILD)/synth \
	  $(foreach unit,$(UNITS),$(UNIT_BUILD)/$(call unit_field,$(unit),1)) | tee $(UNIT_BUILD)/count.txt

define unit_rule
$(UNIT_BUILD)/$(call unit_field,$(1),1)/cells.txt: $(IHP_SYNTH_INPUTS) constraints/unit.sdc
	$$(call synthesis_run,$$(@D),$$(IHP_SYNTH_LIBERTY),$$(IHP_TECH_LEF),$$(IHP_SYNTH_DONT_USE),constraints/unit.sdc,$$(IHP_RTL),$(call unit_field,$(1),2),$(subst $(comma), ,$(call unit_field,$(1),3)))
endef
$(foreach unit,$(UNITS),$(eval $(call unit_rule,$(unit))))

# The record of the main figures, from every check but DRC on the same layout
SIGNOFF_RECORD_CHECKS = lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record
.PHONY: signoff-record
signoff-record: $(ECO_GDS)
	$(SUBMAKE) handoff
	signoff run signoff/mud_top.toml --record --only $(SIGNOFF_RECORD_CHECKS) --out $(SIGNOFF_OUT)/record

# Continuous integration, the README's test command. The sign-off command judges the functional
# checks and the early constraint checks. The bench also runs on the sky130 configuration, the only
# place where its runs meet the reference's line rate of 20 cycles a sample. The crossing and two-node benches, and the project's
# placement and floorplan checks, follow.
CI_OUT ?= build/ci
SKY130_NETLIST = $(SKY130_BUILD)/synth/mud_top.v

.PHONY: ci ci-functional ci-early
ci: ci-functional crossing-check two-node-check ci-place check-floorplan equivalence ci-early

ci-functional:
	python3 model/make_cases.py $(CI_OUT)/cases > /dev/null
	diff -r -x current $(CI_OUT)/cases tests/cases
	signoff run signoff/mud_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/functional
	signoff run signoff/mud_top_sky130.toml --only lock,design,bench --out $(CI_OUT)/functional_sky130

ci-early: $(PLACED_DEF) $(SKY130_NETLIST)
	signoff run signoff/mud_top.toml --early $(PLACED_DEF) --out $(CI_OUT)/early
	signoff run signoff/mud_top_sky130.toml --early $(SKY130_NETLIST) --out $(CI_OUT)/early_sky130

# Own checks, each writing under build/checks. They read the layout and the netlists in place
# and never rebuild them, since those belong to other targets.
CHECKS ?= build/checks
design_period = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))
# $(1) log, $(2) its lines to show, $(3) the line of a pass; runs right after the command it judges
check_verdict = status=$$?; grep -E "$(2)" $(1) | tail -14; test $$status -eq 0 && grep -q "$(3)" $(1)

.PHONY: own-checks reset-check scan-check gate-compare current-check
own-checks: reset-check crossing-check two-node-check scan-check gate-compare current-check

# IHP cell models from the typical Liberty, for the netlist simulations. read_liberty leaves out
# the clock gates, whose model is tests/models/sg13g2_slgcp_1.v.
IHP_MODEL_LIBERTY := $(IHP_CELL_LIBERTY)/sg13g2_stdcell_typ_1p20V_25C.lib
IHP_CELL_MODELS := $(CHECKS)/models/ihp_cells.v
IHP_NETLIST_MODELS = $(IHP_CELL_MODELS) tests/models/sg13g2_slgcp_1.v $(IHP_SRAM_VERILOG)

$(IHP_CELL_MODELS):
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(IHP_MODEL_LIBERTY); write_verilog -noattr $@"

# Reset from X: the RTL in four states. RESET_BAD=1 runs it on a copy of soft_output.sv whose
# soft_valid has lost its reset, which must fail.
RESET_DIR = $(CHECKS)/reset
RESET_RTL = $(if $(RESET_BAD),$(IHP_RTL:rtl/soft_output.sv=$(RESET_DIR)/soft_output_bad.sv),$(IHP_RTL))

reset-check:
	mkdir -p $(RESET_DIR)
	$(if $(RESET_BAD),sed '/if (!reset_n) begin/$(comma)/end else begin/{/soft_valid <= 1.b0;/d}' \
	  rtl/soft_output.sv > $(RESET_DIR)/soft_output_bad.sv && ! cmp -s rtl/soft_output.sv $(RESET_DIR)/soft_output_bad.sv)
	$(call four_state_sim,reset_check_tb,$(RESET_RTL) tests/reset_check_tb.sv,$(RESET_DIR)/reset_check.log); \
	  $(call check_verdict,$(RESET_DIR)/reset_check.log,RESET CHECK|ERROR|rror:,RESET CHECK PASS)

# Ring reset swept across a configuration copy, and core resets across the status loop's loads, in
# the RTL of the crossing alone. Each bad input must fail: CROSSING_BAD=1 applies the copy without
# the wait and the discard, and CROSSING_BAD=status clears the status snapshot with the core reset
# (tests/faults/status_snapshot_reset.patch).
CROSSING_DIR = $(CHECKS)/crossing
CROSSING_RTL = rtl/synchronizer.sv rtl/reset_synchronizer.sv \
  $(if $(CROSSING_BAD),$(CROSSING_DIR)/config_crossing_bad.sv,rtl/config_crossing.sv)

crossing-check:
	mkdir -p $(CROSSING_DIR)
	$(if $(filter status,$(CROSSING_BAD)),patch -s -o $(CROSSING_DIR)/config_crossing_bad.sv rtl/config_crossing.sv \
	  tests/faults/status_snapshot_reset.patch,$(if $(CROSSING_BAD),sed -e 's/{shadow_age\[1:0\]$(comma) capture} & {3{ring_alive}}/{shadow_age[1:0]$(comma) capture}/' \
	  -e 's/if (shadow_age\[2\] & ring_alive)/if (shadow_age[2])/' \
	  rtl/config_crossing.sv > $(CROSSING_DIR)/config_crossing_bad.sv))
	$(if $(CROSSING_BAD),! cmp -s rtl/config_crossing.sv $(CROSSING_DIR)/config_crossing_bad.sv)
	$(call rtl_sim,config_crossing_tb,$(CROSSING_RTL) tests/config_crossing_tb.sv,$(CROSSING_DIR)/crossing_check.log); \
	  $(call check_verdict,$(CROSSING_DIR)/crossing_check.log,config_crossing_tb:|CROSSING|ERROR|rror:,CROSSING PASS)

# Two copies of the block chained on the ring with node numbers 0x15 and 0x14: each executes its
# own frames and forwards the rest. TWO_NODE_BAD=1 gives both the same number, which must fail.
TWO_NODE_DIR = $(CHECKS)/two_node
two-node-check:
	mkdir -p $(TWO_NODE_DIR)
	$(call netlist_build,$(TWO_NODE_DIR)/sim,two_node_tb,$(IHP_SRAM_VERILOG) tests/models/sg13g2_slgcp_1.v $(IHP_RTL) tests/two_node_tb.sv)
	$(call netlist_run,$(TWO_NODE_DIR)/sim,$(if $(TWO_NODE_BAD),+same_node)) > $(TWO_NODE_DIR)/two_node.log; \
	  $(call check_verdict,$(TWO_NODE_DIR)/two_node.log,two_node_tb|TWO NODE|^note|^exit,TWO NODE PASS)
	grep -q "^exit 0" $(TWO_NODE_DIR)/two_node.log

# Schedule figures of the RTL: the top-level bench's runs with a probe that prints the cycles of
# each estimate, factorization and solve. A measurement for the specification, not a check.
SCHEDULE_DIR = $(CHECKS)/schedule
SCHEDULE_RUNS = throughput workload solve_wait
.PHONY: schedule
schedule:
	mkdir -p $(SCHEDULE_DIR)
	$(call netlist_build,$(SCHEDULE_DIR)/sim,mud_top_tb,$(IHP_SRAM_VERILOG) tests/models/sg13g2_slgcp_1.v $(IHP_RTL) tb/mud_ring_node.sv tb/mud_top_tb.sv tests/schedule_probe.sv)
	for run in $(SCHEDULE_RUNS); do \
	  $(call netlist_run,$(SCHEDULE_DIR)/sim,+test=$$run +period_ns=$(call design_period,$(DESIGN_JSON))) > $(SCHEDULE_DIR)/$$run.log; \
	  grep -q "^BENCH PASS" $(SCHEDULE_DIR)/$$run.log || { echo "$$run: no BENCH PASS"; exit 1; }; \
	done
	python3 scripts/schedule_figures.py $(foreach run,$(SCHEDULE_RUNS),$(SCHEDULE_DIR)/$(run).log) | tee $(SCHEDULE_DIR)/figures.txt

# One run of the top-level bench on the RTL, for a fault that only one part of a run can show:
# make bench-one BENCH_TEST=queue. It passes on BENCH PASS alone.
BENCH_ONE_DIR = $(CHECKS)/bench_one
BENCH_TEST ?= workload
.PHONY: bench-one
bench-one:
	mkdir -p $(BENCH_ONE_DIR)
	$(call netlist_build,$(BENCH_ONE_DIR)/sim,mud_top_tb,$(IHP_SRAM_VERILOG) tests/models/sg13g2_slgcp_1.v $(IHP_RTL) tb/mud_ring_node.sv tb/mud_top_tb.sv)
	$(call netlist_run,$(BENCH_ONE_DIR)/sim,+test=$(BENCH_TEST) +period_ns=$(call design_period,$(DESIGN_JSON))) > $(BENCH_ONE_DIR)/$(BENCH_TEST).log; \
	  $(call check_verdict,$(BENCH_ONE_DIR)/$(BENCH_TEST).log,^BENCH|^exit,BENCH PASS)

# Despreader passes of the RTL: the top-level bench's runs with a probe that times each pass, less
# the cycles its requests wait at the arbiters, against 70 + 2n + ceil((d_max - d_min) / 2).
# It fails when a pass differs from that count.
DESPREAD_DIR = $(CHECKS)/despread
DESPREAD_RUNS = throughput stress backpressure long_stall solve_wait
.PHONY: despread-passes
despread-passes:
	mkdir -p $(DESPREAD_DIR)
	$(call netlist_build,$(DESPREAD_DIR)/sim,mud_top_tb,$(IHP_SRAM_VERILOG) tests/models/sg13g2_slgcp_1.v $(IHP_RTL) tb/mud_ring_node.sv tb/mud_top_tb.sv tests/despread_probe.sv)
	for run in $(DESPREAD_RUNS); do \
	  $(call netlist_run,$(DESPREAD_DIR)/sim,+test=$$run +period_ns=$(call design_period,$(DESIGN_JSON))) > $(DESPREAD_DIR)/$$run.log; \
	  grep -q "^BENCH PASS" $(DESPREAD_DIR)/$$run.log || { echo "$$run: no BENCH PASS"; exit 1; }; \
	  grep -q "^DESPREAD passes .* 0 whose own cycles differ" $(DESPREAD_DIR)/$$run.log || { echo "$$run: a pass differs from the count"; exit 1; }; \
	done
	cat $(foreach run,$(DESPREAD_RUNS),$(DESPREAD_DIR)/$(run).log) | \
	  awk '/^DESPREAD set/ { key = sprintf("%s users, spread %s: %s cycles", $$5, $$7, $$9); count[key]++ } \
	       END { for (key in count) print key ",", count[key], "passes" }' | sort -n | tee $(DESPREAD_DIR)/passes.txt

# Completeness gates of the operand file: the top-level bench's twelve runs at both periods with a
# probe that times each gate of the solve engine and checks every operand read against its entry's
# valid and generation bits. It fails where entry 21 alone holds a gate shut, which the surviving
# mutant of that bit would open, or where a read takes an entry of another generation.
# OPERAND_GATES_BAD=1 looks at entry 31 instead, which alone holds each in-place gate shut for a
# cycle, on a copy of operand_file.sv whose read ports ignore the generation, and must fail on both.
OPERAND_GATES_DIR = $(CHECKS)/operand_gates$(if $(OPERAND_GATES_BAD),_bad)
OPERAND_GATES_ENTRY = $(if $(OPERAND_GATES_BAD),31,21)
OPERAND_GATES_RTL = $(if $(OPERAND_GATES_BAD),$(IHP_RTL:rtl/operand_file.sv=$(OPERAND_GATES_DIR)/operand_file_bad.sv),$(IHP_RTL))
OPERAND_GATES_RUNS = $(patsubst +test=%,%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON)))
OPERAND_GATES_PERIODS = $(call design_period,$(DESIGN_JSON)) $(call design_period,$(SKY130_JSON))
OPERAND_GATES_LOGS = $(foreach period,$(OPERAND_GATES_PERIODS),$(foreach run,$(OPERAND_GATES_RUNS),$(OPERAND_GATES_DIR)/$(run)_$(period).log))
.PHONY: operand-gates
operand-gates:
	mkdir -p $(OPERAND_GATES_DIR)
	$(if $(OPERAND_GATES_BAD),sed 's/assign read_valid\[lane\] = usable\[read_index\[lane\]\];/assign read_valid[lane] = entry_valid[read_index[lane]];/' \
	  rtl/operand_file.sv > $(OPERAND_GATES_DIR)/operand_file_bad.sv && ! cmp -s rtl/operand_file.sv $(OPERAND_GATES_DIR)/operand_file_bad.sv)
	$(call netlist_build,$(OPERAND_GATES_DIR)/sim,mud_top_tb,$(IHP_SRAM_VERILOG) tests/models/sg13g2_slgcp_1.v $(OPERAND_GATES_RTL) tb/mud_ring_node.sv tb/mud_top_tb.sv tests/operand_gate_probe.sv)
	for period in $(OPERAND_GATES_PERIODS); do for run in $(OPERAND_GATES_RUNS); do \
	  $(call netlist_run,$(OPERAND_GATES_DIR)/sim,+test=$$run +period_ns=$$period) > $(OPERAND_GATES_DIR)/$${run}_$$period.log; \
	done; done
	python3 scripts/operand_gates.py --entry $(OPERAND_GATES_ENTRY) $(OPERAND_GATES_LOGS) > $(OPERAND_GATES_DIR)/gates.txt; \
	  status=$$?; cat $(OPERAND_GATES_DIR)/gates.txt; exit $$status

# Cycle counts of the engine's schedule from its model: the release engine against its
# measured steps, then the engine of release 1.1, its budgets and the line-rate timeline.
# SCHEDULE_READ_LATENCY=4 models a memory read one cycle slower, and the target must then fail.
.PHONY: schedule-model
schedule-model:
	cd model && python3 engine_schedule.py

# Scan shift through every chain of the placed, stitched netlist. The chains are traced in the
# netlist and their lengths compared with the stitching lines of the placement log.
# SCAN_CUT=CHAIN:POSITION simulates a copy with that flop's scan input tied low, which must fail.
SCAN_DIR = $(CHECKS)/scan
SCAN_DEF ?= $(PLACED_DEF)
SCAN_LOG ?= $(FLOW_LOGS)/3_1_place_gp_skip_io.log
SCAN_NETLIST = $(SCAN_DIR)/$(if $(SCAN_CUT),placed_cut,placed).v

scan-check: $(IHP_CELL_MODELS)
	mkdir -p $(SCAN_DIR)
	cp $(SCAN_DEF) $(SCAN_DIR)/placed.def
	cp $(SCAN_LOG) $(SCAN_DIR)/stitch.log
	$(call def_netlist,$(SCAN_DIR)/placed.def,$(SCAN_DIR)/placed.v)
	python3 scripts/scan_chains.py $(SCAN_DIR)/placed.v --stitch-log $(SCAN_DIR)/stitch.log \
	  --plusargs $(SCAN_DIR)/lengths.txt $(if $(SCAN_CUT),--cut $(SCAN_CUT) --cut-out $(SCAN_DIR)/placed_cut.v)
	$(call netlist_build,$(SCAN_DIR)/sim,scan_check_tb,$(IHP_NETLIST_MODELS) $(SCAN_NETLIST) tests/scan_check_tb.sv)
	$(call netlist_run,$(SCAN_DIR)/sim,$$(cat $(SCAN_DIR)/lengths.txt)) > $(SCAN_DIR)/scan_check.log; \
	  $(call check_verdict,$(SCAN_DIR)/scan_check.log,^chain|SCAN CHECK|^exit,SCAN CHECK PASS)
	grep -q "^exit 0" $(SCAN_DIR)/scan_check.log

# The workload run on the sky130 and the IHP synthesized netlists, each at its design's clk period,
# and their soft outputs compared line by line. GATE_BAD=1 compares against a copy of the IHP run
# with one soft value changed, which must fail.
GATE_DIR = $(CHECKS)/gate
GATE_SKY130 ?= $(SKY130_BUILD)/synth/mud_top.v
GATE_IHP ?= $(BUILD)/synth/mud_top.v
GATE_BENCH = tb/mud_ring_node.sv tb/mud_top_tb.sv tests/soft_trace.sv
SKY130_NETLIST_MODELS = $(SKY130_REF)/sky130_fd_sc_hd/verilog/primitives.v $(SKY130_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(SKY130_REF)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $(SKY130_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

gate-compare: $(IHP_CELL_MODELS)
	mkdir -p $(GATE_DIR)
	cp $(GATE_SKY130) $(GATE_DIR)/sky130.v
	cp $(GATE_IHP) $(GATE_DIR)/ihp.v
	$(call netlist_build,$(GATE_DIR)/sky130,mud_top_tb,$(SKY130_NETLIST_MODELS) $(GATE_DIR)/sky130.v $(GATE_BENCH))
	$(call netlist_build,$(GATE_DIR)/ihp,mud_top_tb,$(IHP_NETLIST_MODELS) $(GATE_DIR)/ihp.v $(GATE_BENCH))
	@# The sky130 SRAM models print every access, which is filtered out here.
	$(call netlist_run,$(GATE_DIR)/sky130,+test=workload +period_ns=$(call design_period,$(SKY130_JSON))) \
	  | grep -v -e " Reading " -e " Writing " > $(GATE_DIR)/sky130.log
	$(call netlist_run,$(GATE_DIR)/ihp,+test=workload +period_ns=$(call design_period,$(DESIGN_JSON))) > $(GATE_DIR)/ihp.log
	$(if $(GATE_BAD),awk '/^SOFT 5 / { $$8 = ($$8 == "0000" ? "0001" : "0000") } { print }' \
	  $(GATE_DIR)/ihp.log > $(GATE_DIR)/ihp_bad.log)
	python3 scripts/compare_soft.py $(GATE_DIR)/sky130.log $(GATE_DIR)/ihp$(if $(GATE_BAD),_bad).log

# Survivors of the mutants check, each as a changed copy of its file: the output unit's erasure
# flag loaded in every cycle but the load cycle, the correlation memory reading in its write
# cycles as well, and the sky130 vector wrapper loading its read data in every cycle
MUTANT_DIR = $(CHECKS)/mutants

$(MUTANT_DIR)/soft_erasure/soft_output.sv: rtl/soft_output.sv
	mkdir -p $(@D)
	sed -e '/^      soft_erasure <= user_status\[0\];$$/d' \
	  -e 's/^endmodule$$/  always_ff @(posedge clk) begin\n    if (!(reading_user \& vector_read_valid)) begin\n      soft_erasure <= user_status[0];\n    end\n  end\n\nendmodule/' \
	  $< > $@
	! cmp -s $< $@

$(MUTANT_DIR)/corr_read_enable/mem_1p_256x64.sv: rtl/kit/ihp/mem_1p_256x64.sv
	mkdir -p $(@D)
	sed 's/\.A_REN(enable & ~write),/.A_REN(enable),/' $< > $@
	! cmp -s $< $@

# Lane 4's survivor inverts single_accumulator where the flop holds in IDLE, so the bit toggles
# while the lane waits for a job
$(MUTANT_DIR)/lane_accumulator/mac_lane.sv: rtl/mac_lane.sv
	mkdir -p $(@D)
	perl -0pe 's/^module mac_lane #\(/module mac_lane_changed #(/m; \
	  s/(\n {20}end)(\n {16}end\n\n {16}PRODUCTS: begin)/$$1 else begin\n                        single_accumulator <= !single_accumulator;\n                    end$$2/' \
	  $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 3

$(MUTANT_DIR)/vector_read_issued/mem_1p_256x48.sv: rtl/kit/sky130/mem_1p_256x48.sv
	mkdir -p $(@D)
	sed -e "s/if (read_issued) begin/if (1'b1) begin/" \
	  -e 's/^module mem_1p_256x48 (/module mem_1p_256x48_changed (/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

# Survivors of the draws with seeds 2 and 3 in one lane each: lane 6's pipeline_busy stuck at 1,
# which keeps its clock running, lane 2's stage_product_valid without its reset, and lane 4's
# operand generation taken from the bias for a dual job's scale capture as well
$(MUTANT_DIR)/lane_clock/mac_lane.sv: rtl/mac_lane.sv
	mkdir -p $(@D)
	sed -e 's/^module mac_lane #(/module mac_lane_changed #(/' \
	  -e "s/^    assign pipeline_busy = stage_read_valid || stage_partial_valid || stage_product_valid;/    assign pipeline_busy = 1'b1;/" \
	  $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

$(MUTANT_DIR)/lane_product/mac_lane.sv: rtl/mac_lane.sv
	mkdir -p $(@D)
	perl -0pe 's/^module mac_lane #\(/module mac_lane_changed #(/m; \
	  s/(\n {8}if \(!reset_n\) begin\n) {12}stage_product_valid <= 1.b0;\n( {12}stage_product_part <= 1.b0;\n {8}end else begin\n) {12}stage_product_valid <= stage_partial_valid;\n/$$1$$2/; \
	  s/(\n    always_ff \@\(posedge gated_clk\) begin\n        if \(stage_partial_valid\) begin)/\n    always_ff \@(posedge gated_clk)\n        stage_product_valid <= stage_partial_valid;\n$$1/' \
	  $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 7

$(MUTANT_DIR)/lane_generation/mac_lane.sv: rtl/mac_lane.sv
	mkdir -p $(@D)
	sed -e 's/^module mac_lane #(/module mac_lane_changed #(/' \
	  -e "s/&& (((state == CAPTURE) \&\& !capture_step) ? bias_generation/\&\& (((state == CAPTURE) \&\& 1'b1) ? bias_generation/" \
	  $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

# Formal proofs in SymbiYosys, outside CI. soft-output-proof holds every transfer and the vector
# memory traffic of the output unit equal to those of the erasure survivor, each unit behind its
# own arbiter. PROOF_BAD=1 inverts the load condition of the whole symbol instead, which must fail.
# memory-return-proof shows that the correlation arbiter answers a read only two cycles after the
# memory saw a read. PROOF_BAD=1 returns it one cycle early, which must fail.
# vector-return-proof puts the sky130 vector wrapper and its read_issued survivor behind one
# vector arbiter and holds their read data equal whenever a requester has read_valid. The same
# PROOF_BAD=1 must fail there too. engine-return-proof shows on the engine, with its lanes,
# operand file and pivot unit cut out, that a valid return names a factor or correlation memory
# and that the returned word reaches a lane only with a valid return. PROOF_BAD=1 lets vector
# reads return there too. lane-accumulator-proof holds every output of a lane but
# result_accumulator equal to that of lane 4's survivor in every cycle, and the inputs of its
# accumulators and multiplier. It takes about five minutes. PROOF_BAD=1 inverts the accumulator
# that a new single job takes instead. lane-clock-proof, lane-product-proof and
# lane-generation-proof hold the same of a lane against the survivors of the draws with seeds 2
# and 3, with both copies behind the core's reset synchronizer and reading one operand file.
# The generation proof assumes the sequencer's rule that a dual job never takes its scale from
# the operand file, and leaves out the lane's operand_generation, which only the lane's own
# operand_valid then reads. Each takes about seven minutes. PROOF_BAD=1 gives a lane whose clock
# gate leaves out job_valid, one whose stage_product_valid resets to 1, and one that reads its
# terms with the bias generation.
PROOF_DIR = $(CHECKS)/proofs
.PHONY: proofs soft-output-proof memory-return-proof vector-return-proof engine-return-proof lane-accumulator-proof \
  lane-clock-proof lane-product-proof lane-generation-proof
proofs: soft-output-proof memory-return-proof vector-return-proof engine-return-proof lane-accumulator-proof \
  lane-clock-proof lane-product-proof lane-generation-proof

soft-output-proof: $(MUTANT_DIR)/soft_erasure/soft_output.sv
	rm -rf $(PROOF_DIR)/soft_output && mkdir -p $(PROOF_DIR)/soft_output
	cp tests/formal/soft_output.sby tests/formal/soft_output_miter.sv rtl/soft_output.sv rtl/memory_arbiter.sv $(PROOF_DIR)/soft_output/
	$(if $(PROOF_BAD),sed '/Status word and symbol/$(comma)$$s/if (reading_user & vector_read_valid) begin/if (!(reading_user \& vector_read_valid)) begin/' rtl/soft_output.sv,cat $<) \
	  | sed 's/^module soft_output (/module soft_output_changed (/' > $(PROOF_DIR)/soft_output/soft_output_changed.sv
	cd $(PROOF_DIR)/soft_output && sby -f soft_output.sby > sby.log 2>&1; \
	  $(call check_verdict,sby.log,Assert failed|summary: engine|DONE,DONE .PASS)

memory-return-proof:
	rm -rf $(PROOF_DIR)/memory_return && mkdir -p $(PROOF_DIR)/memory_return
	cp tests/formal/memory_return.sby tests/formal/memory_return.sv $(PROOF_DIR)/memory_return/
	$(if $(PROOF_BAD),sed 's/read_valid <= read_sampled;/read_valid <= read_issued;/',cat) rtl/memory_arbiter.sv \
	  > $(PROOF_DIR)/memory_return/memory_arbiter.sv
	cd $(PROOF_DIR)/memory_return && sby -f memory_return.sby > sby.log 2>&1; \
	  $(call check_verdict,sby.log,Assert failed|summary: engine|DONE,DONE .PASS)

vector-return-proof: $(MUTANT_DIR)/vector_read_issued/mem_1p_256x48.sv
	rm -rf $(PROOF_DIR)/vector_return && mkdir -p $(PROOF_DIR)/vector_return
	cp tests/formal/vector_return.sby tests/formal/vector_return.sv tests/formal/sky130_sram_stub.sv \
	  rtl/kit/sky130/mem_1p_256x48.sv $(PROOF_DIR)/vector_return/
	cp $< $(PROOF_DIR)/vector_return/mem_1p_256x48_changed.sv
	$(if $(PROOF_BAD),sed 's/read_valid <= read_sampled;/read_valid <= read_issued;/',cat) rtl/memory_arbiter.sv \
	  > $(PROOF_DIR)/vector_return/memory_arbiter.sv
	cd $(PROOF_DIR)/vector_return && sby -f vector_return.sby > sby.log 2>&1; \
	  $(call check_verdict,sby.log,Assert failed|summary: engine|DONE,DONE .PASS)

lane-accumulator-proof: $(MUTANT_DIR)/lane_accumulator/mac_lane.sv
	rm -rf $(PROOF_DIR)/lane_accumulator && mkdir -p $(PROOF_DIR)/lane_accumulator
	cp tests/formal/lane_accumulator.sby tests/formal/lane_accumulator_miter.sv rtl/mac_lane.sv \
	  rtl/kit/ihp/clock_gate.sv tests/models/sg13g2_slgcp_1.v $(PROOF_DIR)/lane_accumulator/
	$(if $(PROOF_BAD),sed -e 's/^module mac_lane /module mac_lane_changed /' \
	  -e 's/single_accumulator <= retire_busy && !output_accumulator;/single_accumulator <= !(retire_busy \&\& !output_accumulator);/' \
	  rtl/mac_lane.sv,cat $<) > $(PROOF_DIR)/lane_accumulator/mac_lane_changed.sv
	cd $(PROOF_DIR)/lane_accumulator && sby -f lane_accumulator.sby > sby.log 2>&1; \
	  $(call check_verdict,sby.log,Assert failed|summary: engine|DONE,DONE .PASS)

# $(1) proof name, $(2) changed copy, $(3) sed script of the bad copy
lane_proof = rm -rf $(PROOF_DIR)/$(1) && mkdir -p $(PROOF_DIR)/$(1) && \
  cp tests/formal/$(1).sby tests/formal/lane_miter.sv rtl/mac_lane.sv rtl/reset_synchronizer.sv \
    rtl/kit/ihp/clock_gate.sv tests/models/sg13g2_slgcp_1.v $(PROOF_DIR)/$(1)/ && \
  $(if $(PROOF_BAD),sed -e 's/^module mac_lane /module mac_lane_changed /' -e $(3) rtl/mac_lane.sv,cat $(2)) \
    > $(PROOF_DIR)/$(1)/mac_lane_changed.sv && \
  cd $(PROOF_DIR)/$(1) && sby -f $(1).sby > sby.log 2>&1; \
  $(call check_verdict,sby.log,Assert failed|summary: engine|DONE,DONE .PASS)

lane-clock-proof: $(MUTANT_DIR)/lane_clock/mac_lane.sv
	$(call lane_proof,lane_clock,$<,'s/ || retire_busy || job_valid || pipeline_busy/ || retire_busy || pipeline_busy/')

lane-product-proof: $(MUTANT_DIR)/lane_product/mac_lane.sv
	$(call lane_proof,lane_product,$<,'/if (!reset_n) begin/{n;s/stage_product_valid <= 1.b0;/stage_product_valid <= 1'"'"'b1;/;}')

lane-generation-proof: $(MUTANT_DIR)/lane_generation/mac_lane.sv
	$(call lane_proof,lane_generation,$<,'s/&& (((state == CAPTURE) \&\& !capture_step) ? bias_generation : term_generation);/\&\& bias_generation;/')

engine-return-proof:
	rm -rf $(PROOF_DIR)/engine_return && mkdir -p $(PROOF_DIR)/engine_return
	cp tests/formal/engine_return.sby tests/formal/engine_return.sv $(PROOF_DIR)/engine_return/
	$(if $(PROOF_BAD),sed 's/return_pipe\[0\].valid <= read_accepted && !read_on_vector;/return_pipe[0].valid <= read_accepted;/',cat) \
	  rtl/solve_engine.sv > $(PROOF_DIR)/engine_return/solve_engine.sv
	for unit in mac_lane operand_file pivot_unit; do \
	  { sed -n "/^module $$unit/,/^);/p" rtl/$$unit.sv; echo endmodule; } > $(PROOF_DIR)/engine_return/$${unit}_cut.sv; \
	done
	cd $(PROOF_DIR)/engine_return && sby -f engine_return.sby > sby.log 2>&1; \
	  $(call check_verdict,sby.log,Assert failed|summary: engine|DONE,DONE .PASS)

# Current density of the supply grid, from the sign-off run's IR tables
CURRENT_IR ?= build/signoff/mud_top/ir
CURRENT_DEF ?= $(ECO_DEF)
CURRENT_NETS ?= VDD VSS

current-check:
	python3 scripts/current_check.py --ir $(CURRENT_IR) --nets $(CURRENT_NETS) \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --def $(CURRENT_DEF)
