# Layout tool sessions outside the flow: clock report and layout picture

# Fast corner, for the layout tool's own sessions
IHP_FAST_LIBERTY := $(IHP_CELL_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(IHP_SRAMS),$(IHP_REF)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

# Clock report, one laypnr session for each set of parasitics: $(1) database (its SDC and, if
# there is one, its SPEF lie beside it), $(2) report, $(3) insertion delay bound, $(4) skew bound,
# both in ns, $(5) parasitics folder of a sign-off run on the same layout, for a second session
# with its slow and fast SPEFs, whose report goes beside $(2) as *_signoff.rpt
clock_session = rm -f $(5); CLOCK_NAME=clk CLOCK_DB=$(1) CLOCK_SDC=$(basename $(1)).sdc CLOCK_SPEF="$(2)" CLOCK_FAST_SPEF="$(3)" \
  CLOCK_PARASITICS="$(4)" CLOCK_REPORT=$(5) CLOCK_MAX_INSERTION=$(6) CLOCK_MAX_SKEW=$(7) \
  CLOCK_SLOW_LIBERTY="$(IHP_SYNTH_LIBERTY)" CLOCK_FAST_LIBERTY="$(IHP_FAST_LIBERTY)" \
  CLOCK_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(PROJECT_ROOT)/scripts/clock_report.tcl > $(5).log 2>&1; \
  session=$$?; cat $(5) 2>/dev/null || tail -20 $(5).log; test $$session -eq 0 || status=1

signoff_slow_spef = $(1)/slow_1p08V_125C.spef
signoff_fast_spef = $(1)/fast_1p32V_m40C.spef
clock_report = status=0; \
  $(call clock_session,$(1),$(wildcard $(basename $(1)).spef),,flow's,$(2),$(3),$(4)); \
  $(if $(5),test -s $(call signoff_slow_spef,$(5)) && test -s $(call signoff_fast_spef,$(5)) \
    || { echo "clock report: no sign-off extraction in $(5)"; exit 1; }; \
  $(call clock_session,$(1),$(call signoff_slow_spef,$(5)),$(call signoff_fast_spef,$(5)),sign-off's,$(basename $(2))_signoff.rpt,$(3),$(4));) \
  exit $$status

# Picture of a layout. laypnr draws none, so openroad reads the DEF and saves the image offscreen.
PICTURE_TOOL := openroad
layout_picture = PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_WIDTH=900 \
  PICTURE_LEF="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(IHP_SRAMS),$(IHP_REF)/sg13g2_sram/lef/$(sram).lef)" \
  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -threads $(THREADS) -no_splash -exit \
  $(PROJECT_ROOT)/scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }

# SRAM read paths on a routed database, a laypnr session: $(1) database, $(2) its SPEF, $(3) report
sram_report = SRAM_DB=$(1) SRAM_SDC=$(basename $(1)).sdc SRAM_SPEF=$(2) SRAM_REPORT=$(3) \
  SRAM_SLOW_LIBERTY="$(IHP_SYNTH_LIBERTY)" \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(PROJECT_ROOT)/scripts/sram_paths.tcl > $(3).log 2>&1; \
  status=$$?; cat $(3) 2>/dev/null || tail -20 $(3).log; exit $$status
