# mud_top: synthesis and layout through placement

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

include tools/flow.mk

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# A stamp is rewritten only when the content of its inputs changes, so stages follow content, not dates.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: all synth synth-sky130 place ci-place check-floorplan core-size FORCE
all: place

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
LAYOUT_INPUTS = $(BUILD)/synth/mud_top.v $(FUNC_SDC) flow/config.mk flow/floorplan.tcl \
  flow/pins.tcl flow/pdn.tcl flow/scan.tcl flow/place_timing.tcl tools/flow.mk

place: $(PLACED_DEF)

$(FLOW_DIR)/inputs.sha: $(BUILD)/synth/mud_top.v FORCE
	$(call update_stamp,$(LAYOUT_INPUTS),$(CELL_AREA))

$(PLACED_DEF): $(FLOW_DIR)/inputs.sha
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(BUILD)/synth/mud_top.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call layout_flow,$(FLOW_DIR),$(FLOW_RESULTS),MUD_BUILD=$(abspath $(BUILD)) place)
	$(call layout_flow,$(FLOW_DIR),$(FLOW_RESULTS),MUD_BUILD=$(abspath $(BUILD)) 3_place.odb.def)
	cp $(FLOW_RESULTS)/3_place.odb.def $@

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
  corr_estimator:corr_estimator: despreader:despreader: code_store:code_store: sample_store:sample_store: \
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

# Continuous integration, the README's test command. The sign-off command judges the functional
# checks and the early constraint checks; the project's placement and floorplan checks follow.
CI_OUT ?= build/ci
SKY130_NETLIST = $(SKY130_BUILD)/synth/mud_top.v

.PHONY: ci ci-functional ci-early
ci: ci-functional ci-place check-floorplan equivalence ci-early

ci-functional:
	python3 model/make_cases.py $(CI_OUT)/cases > /dev/null
	diff -r $(CI_OUT)/cases tests/cases
	signoff run signoff/mud_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/functional

ci-early: $(PLACED_DEF) $(SKY130_NETLIST)
	signoff run signoff/mud_top.toml --early $(PLACED_DEF) --out $(CI_OUT)/early
	signoff run signoff/mud_top_sky130.toml --early $(SKY130_NETLIST) --out $(CI_OUT)/early_sky130
