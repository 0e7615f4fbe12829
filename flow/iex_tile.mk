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
TILE_FLOW_SDC := flow/sdc/iex_tile.flow.sdc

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
# Repair reads the functional constraints with scan enable free (flow SDC) at both corners.
# The crossing buffer is sized for the least delay a pitch, and SLVT, free for timing repair
# only, is held to its share of the cells.
TILE_MAX_FANOUT ?= 24
TILE_PLACE_ENV := SDC_FILE=$(TILE_FUNC_SDC) \
  'STA_MODES=func $(TILE_FLOW_SDC)' \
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
  'TIMING_DONT_USE=*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7*' \
  CROSSING_BUFFER=BUFx6f_ASAP7_75t_L \
  BRANCH_BUFFER=BUFx2_ASAP7_75t_L \
  SETUP_MARGIN=0 \
  SLVT_ROUNDS=4 \
  SLVT_LIMIT=28 \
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

TILE_PLACE_SCRIPTS := flow/iex_tile/place.tcl flow/common/stitch.tcl flow/common/libs.tcl flow/common/timing_report.tcl \
  flow/common/feedthrough.tcl

$(TILE_DIR)/place.inputs: $(TILE_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(TILE_PLACE_SCRIPTS) $(TILE_FUNC_SDC) $(TILE_FLOW_SDC) --set "$(TILE_PLACE_ENV)" --set "$(PLATFORM_SETTINGS)"

$(TILE_DIR)/4_1_global.odb: $(TILE_DIR)/place.inputs | $(LIBS_SS) $(LIBS_FF)
	@echo 'iex_tile: global placement and legalization, log in $(TILE_LOGS)/4_1_global.log'
	@env $(TILE_ENV) IN=$(TILE_DIR)/3_pdn.odb OUT=$@ \
	  $(call run_openroad,$(TILE_LOGS)/4_1_global.log,flow/iex_tile/place.tcl)

$(TILE_DIR)/resize.inputs: $(TILE_DIR)/4_1_global.odb FORCE
	@$(STAMP) $@ $< flow/iex_tile/resize.tcl $(TILE_PLACE_SCRIPTS) flow/common/slvt.tcl $(TILE_FUNC_SDC) $(TILE_FLOW_SDC) \
	  --set "$(TILE_PLACE_ENV)" --set "$(PLATFORM_SETTINGS)"

$(TILE_DIR)/4_place.odb: $(TILE_DIR)/resize.inputs | $(LIBS_SS) $(LIBS_FF)
	@echo 'iex_tile: timing repair, log in $(TILE_LOGS)/4_place.log'
	@env $(TILE_ENV) IN=$(TILE_DIR)/4_1_global.odb OUT=$@ \
	  $(call run_openroad,$(TILE_LOGS)/4_place.log,flow/iex_tile/resize.tcl)

# CLOCK TREE, ROUTING AND FILL
# A BUFx12 tree estimated on M5 wires, with the early results' flops one buffer later than
# their neighbours (flow/iex_tile/cts.tcl says why). Timing repair after the tree keeps a few ps of hold
# margin, and detailed routing starts only from a global route whose setup WNS is above the
# floor. The north edge, with its pins and their hold buffers, overflows in global routing at
# the platform's 25% layer adjustment on every layer. M2 and M3 read 55% full at 5% but were
# the crowded layers of detailed routing, so they take 30% and 25%, which moves a sixth of
# their demand up, and M4 to M6 take 5%. Detailed routing stops after a limited number of
# passes. Hold repair may use the kit's delay cells, which the platform bars with the other
# *xp* cells: with buffers alone about 2,400 hold buffers crowded the top 20 um of the tile to
# 80%. After the last hold repair, delay cells on failing setup paths go down to the fastest
# hold cell that keeps 15 ps of hold slack, because repair pads shared branches for the worst
# of their endpoints and the padding costs three times as much at the slow corner. Fill comes
# in all three flavours, so that each gap gets the implant of its neighbours.
# Stages from here on take BACKEND_THREADS.
TILE_ROUTE_WNS_FLOOR ?= -30
TILE_DROUTE_END_ITER ?= 30
TILE_BACKEND_ENV := CLOCK_WIRE_LAYER=M5 \
  CLOCK_ROOT_BUFFER=BUFx12_ASAP7_75t_L \
  CLOCK_BUFFERS=BUFx12_ASAP7_75t_L \
  'SKEW_REGISTERS=early_results*_reg/CLK' \
  SKEW_BUFFER=BUFx12_ASAP7_75t_L \
  HOLD_MARGIN=5 \
  'HOLD_DONT_USE=BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL' \
  'HOLD_BUFFERS=HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R' \
  'HOLD_TRIM_CELLS=BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R' \
  HOLD_TRIM_MARGIN=15 \
  'ROUTING_ADJUSTMENTS=M2 0.30 M3 0.25 M4 0.05 M5 0.05 M6 0.05' \
  ROUTE_WNS_FLOOR=$(TILE_ROUTE_WNS_FLOOR) \
  DROUTE_END_ITER=$(TILE_DROUTE_END_ITER) \
  'FILL_CELLS=$(foreach vt,L SL R,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
    DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))' \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
BACKEND_SETTINGS := FLOW_HOME=$(FLOW_HOME) BACKEND_THREADS=$(BACKEND_THREADS)
TILE_BACKEND_RUN = env $(TILE_ENV) $(TILE_BACKEND_ENV) NUM_THREADS=$(BACKEND_THREADS)
TILE_STAGE_SCRIPTS := flow/common/libs.tcl flow/common/timing_report.tcl flow/common/slvt.tcl flow/common/feedthrough.tcl \
  flow/common/clock_spread.tcl flow/common/hold_trim.tcl

$(TILE_DIR)/cts.inputs: $(TILE_DIR)/4_place.odb FORCE
	@$(STAMP) $@ $< flow/iex_tile/cts.tcl $(TILE_STAGE_SCRIPTS) $(TILE_FUNC_SDC) $(TILE_FLOW_SDC) \
	  --set "$(TILE_PLACE_ENV) $(TILE_BACKEND_ENV)" --set "$(BACKEND_SETTINGS)"

$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/cts.inputs | $(LIBS_SS) $(LIBS_FF)
	@echo 'iex_tile: clock tree, log in $(TILE_LOGS)/4_cts.log'
	@$(TILE_BACKEND_RUN) IN=$(TILE_DIR)/4_place.odb OUT=$@ \
	  $(call run_backend,$(TILE_LOGS)/4_cts.log,flow/iex_tile/cts.tcl)

$(TILE_DIR)/grt.inputs: $(TILE_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/iex_tile/global_route.tcl $(TILE_STAGE_SCRIPTS) $(TILE_FUNC_SDC) $(TILE_FLOW_SDC) \
	  --set "$(TILE_PLACE_ENV) $(TILE_BACKEND_ENV)" --set "$(BACKEND_SETTINGS)"

$(TILE_DIR)/5_1_grt.odb: $(TILE_DIR)/grt.inputs | $(LIBS_SS) $(LIBS_FF)
	@echo 'iex_tile: global route, log in $(TILE_LOGS)/5_1_grt.log'
	@$(TILE_BACKEND_RUN) IN=$(TILE_DIR)/4_cts.odb OUT=$@ \
	  $(call run_backend,$(TILE_LOGS)/5_1_grt.log,flow/iex_tile/global_route.tcl)

$(TILE_DIR)/route.inputs: $(TILE_DIR)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< flow/iex_tile/route.tcl --set "$(TILE_PLACE_ENV) $(TILE_BACKEND_ENV)" --set "$(BACKEND_SETTINGS)"

$(TILE_DIR)/5_route.odb: $(TILE_DIR)/route.inputs
	@echo 'iex_tile: fill and detailed route, log in $(TILE_LOGS)/5_route.log'
	@$(TILE_BACKEND_RUN) IN=$(TILE_DIR)/5_1_grt.odb OUT=$@ \
	  $(call run_backend,$(TILE_LOGS)/5_route.log,flow/iex_tile/route.tcl)

# ECO
# Repair on the extracted routes, timed as sign-off times the tile: both modes at every
# corner. TILE_ECO_REPAIRS picks the repairs of design, setup and hold (flow/iex_tile/eco.tcl
# says what each does). Only new and changed cells move, only changed nets are routed again.
# Extraction runs in a session of its own, since it drops the router's patches. Slew is
# repaired 15% inside the library's limit, since sign-off read 35 pins over it where the
# resizer read 3 (tile_route_d). Hold is padded along the failing paths (flow/common/eco.tcl),
# each delay cell keeping 5 ps of setup slack at its output at every scene. The cells go up a
# ladder from the SLVT HB1xp67, which takes 1.7 times as long at SS as at FF (17.3 against
# 10.1 ps at a light load), through the LVT one to the RVT cells, which take 2.0 times as long
# (26.4 against 13.3 ps); a pin qualifies with 1.9 times the missing hold in setup slack, the
# SLVT ratio with the derates. The ECO of tile_route_i started at the RVT cell, which cost about
# 30 ps at SS, and left 8 early results where no pin kept 5 ps of setup behind it. The first padding
# of tile_route_h's routed tile, which judged a pin's setup slack before its cell went in and
# found no flip-flop pin by name, went to -22.1 ps of setup at SS and -6.4 ps of hold at FF,
# against -0.2 and -19.0 ps without it. The next, which judged setup on nets whose split had
# dropped their extracted parasitics, went to -16.4 and -7.0 ps; each round of padding now
# starts from the extracted routes read afresh. In run tile_route_e the resizer's hold repair and the
# padding together took setup at SS from -38.4 to -51.6 ps on the extracted result (delay cells
# of 130 to 160 ps on paths that it had judged at half that), so the resizer's hold repair
# stays out. Padding keeps 8 ps, the margin between the flow's extraction and sign-off's being
# under 1 ps on tile_route_d (-53.9 against -53.8 ps).
TILE_ECO_REPAIRS ?= design setup hold
TILE_ECO_HOLD_STEPS ?= pad
TILE_ECO_ENV := 'STA_MODES=func $(TILE_FUNC_SDC) shift $(TILE_SHIFT_SDC)' 'STA_CORNERS=$(CORNERS)' \
  'ECO_REPAIRS=$(TILE_ECO_REPAIRS)' 'ECO_HOLD_STEPS=$(TILE_ECO_HOLD_STEPS)' ECO_SLEW_MARGIN=15 \
  'HOLD_PAD_CELLS=HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R' \
  HOLD_PAD_MARGIN=8 HOLD_PAD_SETUP_FACTOR=1.9 HOLD_PAD_SETUP_FLOOR=5 HOLD_PAD_ROUNDS=4

$(TILE_DIR)/eco.inputs: $(TILE_DIR)/5_route.odb FORCE
	@$(STAMP) $@ $< flow/common/extract.tcl flow/common/eco.tcl flow/iex_tile/eco.tcl $(TILE_STAGE_SCRIPTS) \
	  $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) --set "$(TILE_PLACE_ENV) $(TILE_BACKEND_ENV) $(TILE_ECO_ENV)" \
	  --set "$(BACKEND_SETTINGS)"

$(TILE_DIR)/5_2_eco.odb: $(TILE_DIR)/eco.inputs | $(LIBS_ALL)
	@echo 'iex_tile: extraction of the routes, log in $(TILE_LOGS)/5_2_eco_extract.log'
	@$(TILE_BACKEND_RUN) IN=$(TILE_DIR)/5_route.odb SPEF=$(TILE_DIR)/5_route.spef \
	  $(call run_backend,$(TILE_LOGS)/5_2_eco_extract.log,flow/common/extract.tcl)
	@echo 'iex_tile: repair on the routes, log in $(TILE_LOGS)/5_2_eco.log'
	@$(TILE_BACKEND_RUN) $(TILE_ECO_ENV) IN=$(TILE_DIR)/5_route.odb SPEF=$(TILE_DIR)/5_route.spef OUT=$@ \
	  $(call run_backend,$(TILE_LOGS)/5_2_eco.log,flow/iex_tile/eco.tcl)

# SECOND ECO PASS
# The same repairs on the first pass's routes and extraction. Padding pads the worst path of
# each endpoint in a round, and the next path of the same endpoint waits for the next round:
# after the first pass of tile_route_k, whose four rounds padded the AO222 inputs of
# w_add_sign[3] and [4] in front of early_results[5]_reg, the path from w_add_sign[5] through
# the third input was left, and sign-off read it at -5.0 ps of hold at FF. So this pass has
# up to eight rounds.
TILE_ECO2_ENV := $(TILE_ECO_ENV) HOLD_PAD_ROUNDS=8

$(TILE_DIR)/eco2.inputs: $(TILE_DIR)/5_2_eco.odb FORCE
	@$(STAMP) $@ $< flow/common/eco.tcl flow/iex_tile/eco.tcl $(TILE_STAGE_SCRIPTS) \
	  $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) --set "$(TILE_PLACE_ENV) $(TILE_BACKEND_ENV) $(TILE_ECO2_ENV)" \
	  --set "$(BACKEND_SETTINGS)"

$(TILE_DIR)/5_3_eco.odb: $(TILE_DIR)/eco2.inputs | $(LIBS_ALL)
	@echo 'iex_tile: second repair on the routes, log in $(TILE_LOGS)/5_3_eco.log'
	@$(TILE_BACKEND_RUN) $(TILE_ECO2_ENV) IN=$(TILE_DIR)/5_2_eco.odb SPEF=$(TILE_DIR)/5_2_eco.spef OUT=$@ \
	  $(call run_backend,$(TILE_LOGS)/5_3_eco.log,flow/iex_tile/eco.tcl)

$(TILE_DIR)/final.inputs: $(TILE_DIR)/5_3_eco.odb FORCE
	@$(STAMP) $@ $< flow/iex_tile/final.tcl --set "$(BACKEND_SETTINGS)"

$(TILE_DIR)/6_final.odb: $(TILE_DIR)/final.inputs
	@echo 'iex_tile: final database, DEF and netlists, log in $(TILE_LOGS)/6_final.log'
	@$(TILE_BACKEND_RUN) IN=$(TILE_DIR)/5_3_eco.odb OUT=$@ \
	  $(call run_backend,$(TILE_LOGS)/6_final.log,flow/iex_tile/final.tcl)

# GDS
# KLayout streams the DEF with the platform's layer map and puts in each cell's layout as an
# instance. The technology file finds its LEFs relative to the DEF's folder.
TILE_GDS_CELLS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.odb
	@echo 'iex_tile: GDS, log in $(TILE_LOGS)/6_gds.log'
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TILE_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(TILE_DIR)
	@klayout -zz -rd design_name=iex_tile -rd in_def=$(TILE_DIR)/6_final.def \
	  -rd in_files="$(TILE_GDS_CELLS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(TILE_DIR)/klayout.lyt -rd out_file=$@.tmp.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_LOGS)/6_gds.log 2>&1 || (tail $(TILE_LOGS)/6_gds.log; exit 1)
	@mv $@.tmp.gds $@

# VIEWS FOR THE TOP
# Everything comes from the final database. One session for each corner: with several loaded,
# every view gets the slow clock-to-output.
TILE_VIEW_SOURCE := $(TILE_DIR)/6_final.odb

$(TILE_DIR)/views.inputs: $(TILE_VIEW_SOURCE) FORCE
	@$(STAMP) $@ $< flow/iex_tile/abstract.tcl flow/iex_tile/timing_model.tcl flow/common/views.tcl \
	  $(TILE_STAGE_SCRIPTS) $(TILE_FUNC_SDC) \
	  --set "$(TILE_PLACE_ENV) $(TILE_BACKEND_ENV)" --set "$(BACKEND_SETTINGS)"

$(TILE_VIEWS)/iex_tile.lef: $(TILE_DIR)/views.inputs
	@mkdir -p $(@D)
	@echo 'iex_tile: abstract, log in $(TILE_LOGS)/7_abstract.log'
	@$(TILE_BACKEND_RUN) IN=$(TILE_VIEW_SOURCE) OUT=$@ \
	  $(call run_backend,$(TILE_LOGS)/7_abstract.log,flow/iex_tile/abstract.tcl)

$(TILE_VIEWS)/iex_tile_%.lib $(TILE_VIEWS)/iex_tile_%.spef: $(TILE_DIR)/views.inputs | $(LIBS_ALL)
	@mkdir -p $(@D)
	@echo 'iex_tile: $* parasitics and timing model, log in $(TILE_LOGS)/7_timing_model_$*.log'
	@$(TILE_BACKEND_RUN) IN=$(TILE_VIEW_SOURCE) OUT=$(TILE_VIEWS)/iex_tile_$*.lib SPEF=$(TILE_VIEWS)/iex_tile_$*.spef \
	  STA_CORNERS=$* STA_MODES= \
	  $(call run_backend,$(TILE_LOGS)/7_timing_model_$*.log,flow/iex_tile/timing_model.tcl)

$(TILE_VIEWS)/iex_tile.v: $(TILE_VIEW_SOURCE)
	@mkdir -p $(@D)
	cp $(TILE_DIR)/6_final.v $@

$(TILE_VIEWS)/iex_tile.sdc: $(TILE_FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(TILE_VIEWS)/iex_tile.shift.sdc: $(TILE_SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

TILE_VIEW_FILES := $(TILE_VIEWS)/iex_tile.lef $(TILE_VIEWS)/iex_tile.v $(TILE_VIEWS)/iex_tile.sdc \
  $(TILE_VIEWS)/iex_tile.shift.sdc \
  $(foreach corner,$(CORNERS),$(TILE_VIEWS)/iex_tile_$(corner).lib $(TILE_VIEWS)/iex_tile_$(corner).spef)

# CHECKS
$(TILE_REPORTS)/4_1_global.facts.json: $(TILE_DIR)/4_1_global.odb flow/checks/layout_facts.tcl
	@echo 'iex_tile: layout facts, log in $(TILE_LOGS)/4_1_global_facts.log'
	@env $(TILE_ENV) IN=$< OUT=$@ \
	  $(call run_openroad,$(TILE_LOGS)/4_1_global_facts.log,flow/checks/layout_facts.tcl)

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-global tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-views
.PHONY: tile-gate tile-floorplan-check tile-early tile-signoff
tile: tile-views tile-gds tile-gate tile-floorplan-check
tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pdn: $(TILE_DIR)/3_pdn.odb
tile-global: $(TILE_DIR)/4_1_global.odb
tile-place: $(TILE_DIR)/4_place.odb
tile-cts: $(TILE_DIR)/4_cts.odb
tile-grt: $(TILE_DIR)/5_1_grt.odb
tile-route: $(TILE_DIR)/5_route.odb
tile-eco: $(TILE_DIR)/5_3_eco.odb
tile-final: $(TILE_DIR)/6_final.odb
tile-gds: $(TILE_DIR)/6_final.gds
tile-views: $(TILE_VIEW_FILES)

tile-signoff: $(TILE_DIR)/6_final.gds
	signoff run signoff/iex_tile.toml -D build=$(BUILD) --out $(TILE_DIR)/signoff

tile-gate: $(TILE_DIR)/4_1_global.odb | $(LIBS_SS)
	@env $(TILE_ENV) STA_CORNERS=SS IN=$< EXTRA_SDC= \
	  $(call run_openroad,$(TILE_LOGS)/4_1_global_gate.log,flow/checks/gate.tcl)

tile-floorplan-check: $(TILE_REPORTS)/4_1_global.facts.json
	$(PYTHON) flow/checks/floorplan_check.py $< --sizing $(TILE_REPORTS)/2_floorplan.json

tile-early: $(TILE_DIR)/4_1_global.odb
	signoff run signoff/iex_tile.toml --early $< --out $(BUILD)/ci/early_tile

# CHECKS SEEN TO FAIL
# Each check runs once on an input that must fail it: a constraint that matches nothing, and
# layout facts with a pin on the wrong side, a partner out of line and a broken chain.
.PHONY: checks-fail
checks-fail: $(TILE_DIR)/4_1_global.odb | $(LIBS_SS)
	@mkdir -p $(BUILD)/ci
	@if env $(TILE_ENV) STA_CORNERS=SS IN=$< EXTRA_SDC=tests/cases/iex_tile.unmatched.sdc \
	  $(call run_openroad,$(BUILD)/ci/gate_unmatched.log,flow/checks/gate.tcl) > /dev/null 2>&1; \
	  then echo "gate passed a constraint that matches nothing"; exit 1; \
	  else grep "FAIL sdc read" $(BUILD)/ci/gate_unmatched.log; fi
	@if $(PYTHON) flow/checks/floorplan_check.py tests/cases/iex_tile.bad_facts.json \
	  --sizing tests/cases/iex_tile.bad_sizing.json > $(BUILD)/ci/floorplan_bad.log 2>&1; \
	  then echo "floorplan check passed bad facts"; exit 1; \
	  else grep FAIL $(BUILD)/ci/floorplan_bad.log; fi
