TILE_DIR := $(BUILD)/iex_tile
TILE_LOGS := $(TILE_DIR)/logs
TILE_REPORTS := $(TILE_DIR)/reports
TILE_VIEWS := $(TILE_DIR)/views

TILE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/iex_tile.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(TILE_RTL)),)
TILE_RTL := rtl/iex_pkg.sv rtl/iex_clock_gate.sv $(wildcard rtl/iex_tile*.sv rtl/iex_regfile*.sv)
endif

TILE_FUNC_SDC := flow/sdc/iex_tile.func.sdc
TILE_SHIFT_SDC := flow/sdc/iex_tile.shift.sdc

# SYNTHESIS
TILE_SYNTH_ENV := DESIGN=iex_tile \
  'RTL_FILES=$(TILE_RTL)' \
  ABC_DELAY=1111 \
  'DONT_USE=*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*' \
  'TIEHI=TIEHIx1_ASAP7_75t_L H' \
  'TIELO=TIELOx1_ASAP7_75t_L L' \
  'PORT_BUFFER=BUFx2_ASAP7_75t_L A Y' \
  ABC_DRIVER=BUFx2_ASAP7_75t_L \
  ABC_LOAD=3.898 \
  'SYNTH_LIBS=$(SYNTH_LIBS)' \
  SYNTH_SEQ_LIB=$(SYNTH_SEQ_LIB) \
  'SYNTH_CELL_LIBS=$(SYNTH_CELL_LIBS)'

# FLOORPLAN AND SCAN
# The core is sized from the synthesized cell area: scan, repair, the tree and taps add
# about 16% before the tile settles at 54% utilization, 1:2.5 wide to tall.
TILE_FLOORPLAN_ENV := CORE_UTILIZATION=0.54 \
  CORE_GROWTH=1.16 \
  CORE_ASPECT=2.5 \
  CORE_MARGIN=0.540 \
  SITE=asap7sc7p5t \
  'SCAN_FLOPS=DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L' \
  SCAN_ENABLE=scan_en \
  'TIEHI=TIEHIx1_ASAP7_75t_L/H' \
  'TIELO=TIELOx1_ASAP7_75t_L/L' \
  TAP_CELL=TAPCELL_ASAP7_75t_L \
  TAP_DISTANCE=25 \
  'NORTH_LAYERS=M5 M3' \
  'SIDE_LAYERS=M4 M6' \
  PIN_TRACK_STEP=2 \
  SIDE_BAND_CENTER=0.19 \
  PIN_DEPTH=0.096

# POWER GRID
# M5 straps also decide which north pin sites are free.
TILE_PDN_ENV := PDN_M5_WIDTH=0.120 \
  PDN_M5_SPACING=0.072 \
  PDN_M5_PITCH=5.400 \
  PDN_M5_OFFSET=0.300 \
  PDN_M6_WIDTH=0.288 \
  PDN_M6_SPACING=0.096 \
  PDN_M6_PITCH=5.400 \
  PDN_M6_OFFSET=0.513 \
  PDN_PIN_LAYER=M6

# PLACEMENT
TILE_MAX_FANOUT ?= 24
TILE_PLACE_ENV := SDC_FILE=$(TILE_FUNC_SDC) \
  PLACE_DENSITY=0.62 \
  MAX_FANOUT=$(TILE_MAX_FANOUT) \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M6 \
  MIN_CLOCK_LAYER=M4 \
  CLOCK_PORT=clk \
  SCAN_CHAINS=4 \
  SCAN_IN=w_scan \
  SCAN_OUT=e_scan \
  LOCKUP_CELL=DLLx1_ASAP7_75t_L \
  'REPAIR_DONT_USE=*_ASAP7_75t_SL *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7*' \
  'STA_CORNERS=SS FF'

# Every script sees all settings, and each stage's stamp holds those that it reads.
TILE_ENV = $(TILE_FLOORPLAN_ENV) $(TILE_PDN_ENV) $(TILE_PLACE_ENV) \
  DESIGN=iex_tile OUT_DIR=$(TILE_DIR) REPORTS_DIR=$(TILE_REPORTS)

# STAGES
$(TILE_DIR)/synth.inputs: FORCE
	@$(STAMP) $@ $(TILE_RTL) flow/common/synth.tcl --set "$(TILE_SYNTH_ENV)" --set "$(PLATFORM_SETTINGS)"

$(TILE_DIR)/1_synth.v: $(TILE_DIR)/synth.inputs | $(SYNTH_CELL_LIBS)
	@mkdir -p $(TILE_LOGS) $(TILE_REPORTS)
	@echo 'iex_tile: synthesis, log in $(TILE_LOGS)/1_synth.log'
	@env $(TILE_SYNTH_ENV) REPORTS_DIR=$(TILE_REPORTS) SYNTH_OUT=$@.tmp \
	  $(YOSYS) -q -l $(TILE_LOGS)/1_synth.log -c flow/common/synth.tcl
	@mv $@.tmp $@

TILE_FLOORPLAN_SCRIPTS := flow/iex_tile/floorplan.tcl flow/iex_tile/pins.tcl flow/common/scan.tcl flow/common/libs.tcl

$(TILE_DIR)/floorplan.inputs: $(TILE_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< $(TILE_FLOORPLAN_SCRIPTS) --set "$(TILE_FLOORPLAN_ENV) $(TILE_PDN_ENV)" --set "$(PLATFORM_SETTINGS)"

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/floorplan.inputs | $(LIBS_SS)
	@echo 'iex_tile: floorplan and scan, log in $(TILE_LOGS)/2_floorplan.log'
	@env $(TILE_ENV) STA_CORNERS=SS NETLIST=$(TILE_DIR)/1_synth.v OUT=$@ \
	  $(call run_openroad,$(TILE_LOGS)/2_floorplan.log,flow/iex_tile/floorplan.tcl)

$(TILE_DIR)/pdn.inputs: $(TILE_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/iex_tile/pdn.tcl --set "$(TILE_PDN_ENV)" --set "$(PLATFORM_SETTINGS)"

$(TILE_DIR)/3_pdn.odb: $(TILE_DIR)/pdn.inputs
	@echo 'iex_tile: power grid, log in $(TILE_LOGS)/3_pdn.log'
	@env $(TILE_ENV) IN=$(TILE_DIR)/2_floorplan.odb OUT=$@ \
	  $(call run_openroad,$(TILE_LOGS)/3_pdn.log,flow/iex_tile/pdn.tcl)

TILE_PLACE_SCRIPTS := flow/iex_tile/place.tcl flow/common/stitch.tcl flow/common/libs.tcl flow/common/timing_report.tcl

$(TILE_DIR)/place.inputs: $(TILE_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(TILE_PLACE_SCRIPTS) $(TILE_FUNC_SDC) --set "$(TILE_PLACE_ENV)" --set "$(PLATFORM_SETTINGS)"

$(TILE_DIR)/4_place.odb: $(TILE_DIR)/place.inputs | $(LIBS_SS) $(LIBS_FF)
	@echo 'iex_tile: placement, log in $(TILE_LOGS)/4_place.log'
	@env $(TILE_ENV) IN=$(TILE_DIR)/3_pdn.odb OUT=$@ \
	  $(call run_openroad,$(TILE_LOGS)/4_place.log,flow/iex_tile/place.tcl)

# ABSTRACT VIEWS
TILE_VIEW_SCRIPTS := flow/iex_tile/abstract.tcl flow/iex_tile/timing_model.tcl flow/common/libs.tcl

$(TILE_DIR)/views.inputs: $(TILE_DIR)/4_place.odb FORCE
	@$(STAMP) $@ $< $(TILE_VIEW_SCRIPTS) $(TILE_FUNC_SDC) --set "$(TILE_PLACE_ENV)" --set "$(PLATFORM_SETTINGS)"

$(TILE_VIEWS)/iex_tile.lef: $(TILE_DIR)/views.inputs
	@mkdir -p $(@D)
	@echo 'iex_tile: abstract, log in $(TILE_LOGS)/5_abstract.log'
	@env $(TILE_ENV) IN=$(TILE_DIR)/4_place.odb OUT=$@ \
	  $(call run_openroad,$(TILE_LOGS)/5_abstract.log,flow/iex_tile/abstract.tcl)

# One session for each corner: with several loaded, every view gets the slow clock-to-output.
$(TILE_VIEWS)/iex_tile_%.lib: $(TILE_DIR)/views.inputs | $(LIBS_ALL)
	@mkdir -p $(@D)
	@echo 'iex_tile: $* timing model, log in $(TILE_LOGS)/5_timing_model_$*.log'
	@env $(TILE_ENV) IN=$(TILE_DIR)/4_place.odb OUT=$@ STA_CORNERS=$* \
	  $(call run_openroad,$(TILE_LOGS)/5_timing_model_$*.log,flow/iex_tile/timing_model.tcl)

TILE_VIEW_FILES := $(TILE_VIEWS)/iex_tile.lef $(foreach corner,$(CORNERS),$(TILE_VIEWS)/iex_tile_$(corner).lib)

# CHECKS
$(TILE_REPORTS)/4_place.facts.json: $(TILE_DIR)/4_place.odb flow/checks/layout_facts.tcl
	@echo 'iex_tile: layout facts, log in $(TILE_LOGS)/4_place_facts.log'
	@env $(TILE_ENV) IN=$< OUT=$@ \
	  $(call run_openroad,$(TILE_LOGS)/4_place_facts.log,flow/checks/layout_facts.tcl)

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-place tile-views tile-gate tile-floorplan-check tile-early
tile: tile-views tile-gate tile-floorplan-check
tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pdn: $(TILE_DIR)/3_pdn.odb
tile-place: $(TILE_DIR)/4_place.odb
tile-views: $(TILE_VIEW_FILES)

tile-gate: $(TILE_DIR)/4_place.odb | $(LIBS_SS)
	@env $(TILE_ENV) STA_CORNERS=SS IN=$< EXTRA_SDC= \
	  $(call run_openroad,$(TILE_LOGS)/4_place_gate.log,flow/checks/gate.tcl)

tile-floorplan-check: $(TILE_REPORTS)/4_place.facts.json
	$(PYTHON) flow/checks/floorplan_check.py $< --sizing $(TILE_REPORTS)/2_floorplan.json

tile-early: $(TILE_DIR)/4_place.odb
	signoff run signoff/iex_tile.toml --early $< --out $(BUILD)/ci/early_tile

# CHECKS SEEN TO FAIL
# Each check runs once on an input that must fail it: a constraint that matches nothing, and
# layout facts with a pin on the wrong side, a partner out of line and a broken chain.
.PHONY: checks-fail
checks-fail: $(TILE_DIR)/4_place.odb | $(LIBS_SS)
	@mkdir -p $(BUILD)/ci
	@if env $(TILE_ENV) STA_CORNERS=SS IN=$< EXTRA_SDC=tests/cases/iex_tile.unmatched.sdc \
	  $(call run_openroad,$(BUILD)/ci/gate_unmatched.log,flow/checks/gate.tcl) > /dev/null 2>&1; \
	  then echo "gate passed a constraint that matches nothing"; exit 1; \
	  else grep "FAIL sdc read" $(BUILD)/ci/gate_unmatched.log; fi
	@if $(PYTHON) flow/checks/floorplan_check.py tests/cases/iex_tile.bad_facts.json \
	  --sizing tests/cases/iex_tile.bad_sizing.json > $(BUILD)/ci/floorplan_bad.log 2>&1; \
	  then echo "floorplan check passed bad facts"; exit 1; \
	  else grep FAIL $(BUILD)/ci/floorplan_bad.log; fi
