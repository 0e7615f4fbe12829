CLUSTER_DIR := $(BUILD)/iex_cluster
CLUSTER_LOGS := $(CLUSTER_DIR)/logs
CLUSTER_REPORTS := $(CLUSTER_DIR)/reports

# RTL named by the design file; modules that it leaves out are found by file name in rtl/.
CLUSTER_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/iex_cluster.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(CLUSTER_RTL)),)
CLUSTER_RTL := rtl/iex_pkg.sv rtl/iex_cluster.sv
endif
CLUSTER_RTL_ALL := $(sort $(CLUSTER_RTL) $(wildcard rtl/*.sv))

# The tile enters synthesis as its port list alone. Blackboxed from its full RTL, the frontend
# passes the tile's genvars on as instance parameters, which OpenROAD's netlist reader refuses.
CLUSTER_TILE_PORTS := $(CLUSTER_DIR)/iex_tile_ports.sv

CLUSTER_FUNC_SDC := flow/sdc/iex_cluster.func.sdc
CLUSTER_SHIFT_SDC := flow/sdc/iex_cluster.shift.sdc
CLUSTER_SDC := $(CLUSTER_FUNC_SDC) $(CLUSTER_SHIFT_SDC) flow/sdc/iex_cluster.row_ends.sdc

# MACRO VIEWS
# The top is placed and routed against stand-in views of the tile after its clock tree, so
# that both levels are routed at the same time, and takes the routed tile's views from its ECO
# stage on.
CLUSTER_TILE_VIEWS ?= $(CLUSTER_DIR)/tile_views_cts
CLUSTER_TILE_LEF := $(CLUSTER_TILE_VIEWS)/iex_tile.lef
CLUSTER_TILE_LIBS := $(foreach corner,$(CORNERS),$(CLUSTER_TILE_VIEWS)/iex_tile_$(corner).lib)
PAYLOAD_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
PAYLOAD_LIB := $(LIB_DIR)/fakeregfile_64x64.lib

# Stand-in views of a tile after its clock tree let the top proceed while the tile is routed.
# The abstract comes from the tile's own script. The timing models, one corner a session,
# take placement estimates, since the tile has no wires yet. Their reports stay here.
CLUSTER_STANDIN_SOURCE ?= $(TILE_DIR)/4_cts.odb
CLUSTER_STANDIN_VIEWS := $(CLUSTER_DIR)/tile_views_cts
CLUSTER_STANDIN_RUN = env $(TILE_ENV) $(TILE_BACKEND_ENV) REPORTS_DIR=$(CLUSTER_STANDIN_VIEWS)/reports \
  NUM_THREADS=$(BACKEND_THREADS) IN=$(CLUSTER_STANDIN_SOURCE)

$(CLUSTER_STANDIN_VIEWS)/iex_tile.lef: $(CLUSTER_STANDIN_SOURCE)
	@mkdir -p $(@D)/reports
	@$(CLUSTER_STANDIN_RUN) OUT=$@ $(call run_backend,$(@D)/abstract.log,flow/iex_tile/abstract.tcl)

$(CLUSTER_STANDIN_VIEWS)/iex_tile_%.lib: $(CLUSTER_STANDIN_SOURCE) flow/iex_cluster/standin_model.tcl | $(LIBS_ALL)
	@mkdir -p $(@D)/reports
	@$(CLUSTER_STANDIN_RUN) OUT=$@ STA_CORNERS=$* STA_MODES= \
	  $(call run_backend,$(@D)/timing_model_$*.log,flow/iex_cluster/standin_model.tcl)

.PHONY: cluster-standin-views
cluster-standin-views: $(CLUSTER_STANDIN_VIEWS)/iex_tile.lef \
  $(foreach corner,$(CORNERS),$(CLUSTER_STANDIN_VIEWS)/iex_tile_$(corner).lib)

# A top placed and routed against the stand-in views takes the routed tile's views from its
# ECO stage on (CLUSTER_FINAL_TILE_VIEWS): hold repair on the extracted routes, the final
# database, GDS, its own views and sign-off all see the routed tile. That holds only where
# both abstracts agree in outline, pins and obstructions, which the check below proves, and
# which it is seen to deny once, on a copy of the final abstract with one pin moved by 96 nm.
# The copy is kept in a folder of its own: KLayout reads every LEF beside the DEF it streams.
CLUSTER_FINAL_TILE_VIEWS ?= $(TILE_VIEWS)
CLUSTER_FINAL_TILE_LEF := $(CLUSTER_FINAL_TILE_VIEWS)/iex_tile.lef
CLUSTER_FINAL_TILE_LIBS := $(foreach corner,$(CORNERS),$(CLUSTER_FINAL_TILE_VIEWS)/iex_tile_$(corner).lib)

$(CLUSTER_DIR)/tile_abstract.check: $(CLUSTER_TILE_LEF) $(CLUSTER_FINAL_TILE_LEF) flow/iex_cluster/same_abstract.py
	@mkdir -p $(@D)
	@$(PYTHON) flow/iex_cluster/same_abstract.py $(CLUSTER_TILE_LEF) $(CLUSTER_FINAL_TILE_LEF) iex_tile > $@.tmp \
	  || (cat $@.tmp; exit 1)
	@mkdir -p $(@D)/abstract_check
	@awk '/^  PIN /&&!done{pin=1} pin && /^ *RECT /{$$2=$$2+0.096; pin=0; done=1} {print}' $(CLUSTER_FINAL_TILE_LEF) \
	  > $(@D)/abstract_check/tile_abstract_moved.lef
	@if $(PYTHON) flow/iex_cluster/same_abstract.py $(CLUSTER_TILE_LEF) $(@D)/abstract_check/tile_abstract_moved.lef iex_tile \
	  >> $@.tmp; then echo "same abstract: the check passed a moved pin"; exit 1; fi
	@cat $@.tmp; mv $@.tmp $@

# SYNTHESIS
# The tile and the payload memory stay black boxes; the rest is flattened. The memory comes
# from its Liberty view, so the port module that the simulation reads is left out.
CLUSTER_SYNTH_ENV := DESIGN=iex_cluster \
  'RTL_FILES=$(filter-out rtl/iex_tile.sv ip/%,$(CLUSTER_RTL)) $(CLUSTER_TILE_PORTS) -y rtl' \
  SYNTH_BLACKBOXES=iex_tile \
  ABC_DELAY=1111 \
  'DONT_USE=*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*' \
  'TIEHI=TIEHIx1_ASAP7_75t_L H' \
  'TIELO=TIELOx1_ASAP7_75t_L L' \
  'PORT_BUFFER=BUFx2_ASAP7_75t_L A Y' \
  ABC_DRIVER=BUFx2_ASAP7_75t_L \
  ABC_LOAD=3.898 \
  'SYNTH_LIBS=$(SYNTH_LIBS)' \
  SYNTH_SEQ_LIB=$(SYNTH_SEQ_LIB) \
  'SYNTH_CELL_LIBS=$(SYNTH_CELL_LIBS) $(PAYLOAD_LIB)'

# FLOORPLAN
# Sizes are derived in the floorplan script from the tile's outline and these settings.
CLUSTER_FLOORPLAN_ENV := SITE=asap7sc7p5t \
  'SCAN_FLOPS=DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L' \
  SCAN_ENABLE=scan_en \
  CHANNEL=4.0 \
  SOUTH_STRIP=14.0 \
  NORTH_STRIP=46.0 \
  SIDE_MARGIN=6.5 \
  CORE_MARGIN=1.08 \
  TILE_GRID_X=0.144 \
  TILE_GRID_Y=8.64 \
  PAYLOAD_GAP=24.0 \
  PAYLOAD_PAIR_OFFSET=40.0 \
  MACRO_HALO=2.16 \
  TAP_CELL=TAPCELL_ASAP7_75t_L \
  TAP_DISTANCE=25 \
  'TIEHI=TIEHIx1_ASAP7_75t_L/H' \
  'TIELO=TIELOx1_ASAP7_75t_L/L' \
  PIN_PITCH=0.096 \
  PIN_DEPTH=0.096

# POWER GRID
# The payload memories were the worst static drop of cluster_route_b (VDD 7.32% at lane 1's
# memory). On the placed top, with power estimated at 10% input activity and the tiles at
# their own run's 10.3 mW, OpenROAD's grid analysis gave 2.18% at the memories against at most
# 0.74% at any cell. M8 carries no signals, so its straps go to half the pitch, which shortens
# the M7 run to them (1.52%); M5 and M6 straps of twice the width over the memory join its M4
# pins with less resistance (1.21%). At half the pitch as well (0.95%, run cluster_route_d) they
# left so little of M5 and M6 over the memories that the top's clock, rooted between them, came
# out 140 ps slower at global route (cluster_grt_e). These figures are estimates of that
# analysis, not sign-off's. The VDD bump rows sit 5 um south of the VSS rows instead of half a
# pitch, so that the north strip with the payload memories gets a row of each net: with each
# memory at 2 mW, make check-ir-top on cluster_eco_m read VDD 2.10% with the VDD rows 27 um
# south of the worst point, and 1.62% fed as this grid feeds it (runs/ir_top_standin.rst).
# Sign-off counts each memory at its Liberty power, 4.98 mW. At that load the same check read
# VDD 2.12% with the offset rows, where sign-off reads about 10% more than the check (3.07%
# against 2.80% on cluster_eco_m's own grid). M8 carries the bump current sideways to the
# memories, so each net gets two M8 straps of 2.0 um, the kit's widest, at each M8 pitch, and
# M9 goes to 2.0 um: an estimate of that grid on cluster_eco_m's routes read VDD 1.51% and VSS
# 1.09% (runs/ir_grid.rst).
CLUSTER_PDN_ENV := PDN_M7_WIDTH=0.544 \
  PDN_M7_PITCH=5.4 \
  PDN_MESH_WIDTH=2.0 \
  PDN_M8_STRAPS=2 \
  PDN_M8_GAP=0.4 \
  PDN_M8_PITCH=10.0 \
  PDN_M9_PITCH=50.0 \
  BUMP_PITCH=50.0 \
  BUMP_NET_OFFSET=5.0 \
  PAYLOAD_M5_WIDTH=0.216 \
  PAYLOAD_M5_PITCH=2.0 \
  PAYLOAD_M6_WIDTH=0.576 \
  PAYLOAD_M6_PITCH=5.4

# PLACEMENT
# Both modes are timed at both corners. SLVT is left to timing repair and held to its share.
# The top's chains: chain 4 on clk and chain 5 on hclk, each led by its synchronizers.
CLUSTER_PLACE_ENV := SDC_FILE=$(CLUSTER_FUNC_SDC) \
  'STA_MODES=func $(CLUSTER_FUNC_SDC) shift $(CLUSTER_SHIFT_SDC)' \
  'STA_CORNERS=SS FF' \
  PLACE_DENSITY=0.55 \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M7 \
  MIN_CLOCK_LAYER=M4 \
  PORT_BUFFER=BUFx2_ASAP7_75t_L \
  'TOP_SCAN_CHAINS=4 clk 5 hclk' \
  SCAN_IN=scan_in \
  SCAN_OUT=scan_out \
  'SYNC_FIRST_STAGE=*_sync.stage1_reg' \
  'REPAIR_DONT_USE=*_ASAP7_75t_SL *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  'TIMING_DONT_USE=*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  SETUP_MARGIN=5 \
  HOLD_MARGIN=5 \
  HOLD_BUFFER_PERCENT=40 \
  SLVT_LIMIT=28

CLUSTER_FILES_ENV := DESIGN=iex_cluster OUT_DIR=$(CLUSTER_DIR) REPORTS_DIR=$(CLUSTER_REPORTS) \
  TILE_LEF=$(CLUSTER_TILE_LEF) TILE_VIEWS=$(CLUSTER_TILE_VIEWS) \
  PAYLOAD_LEF=$(PAYLOAD_LEF) PAYLOAD_LIB=$(PAYLOAD_LIB)
CLUSTER_ENV = $(CLUSTER_FILES_ENV) $(CLUSTER_FLOORPLAN_ENV) $(CLUSTER_PDN_ENV) $(CLUSTER_PLACE_ENV)

# STAGES
$(CLUSTER_TILE_PORTS): rtl/iex_tile.sv
	@mkdir -p $(@D)
	sed -n '/^module iex_tile/,/^);/p' $< > $@.tmp
	echo endmodule >> $@.tmp
	mv $@.tmp $@

$(CLUSTER_DIR)/synth.inputs: $(CLUSTER_TILE_PORTS) FORCE
	@$(STAMP) $@ $(CLUSTER_RTL_ALL) $(CLUSTER_TILE_PORTS) flow/common/synth.tcl --set "$(CLUSTER_SYNTH_ENV)" --set "$(PLATFORM_SETTINGS)"

$(CLUSTER_DIR)/1_synth.v: $(CLUSTER_DIR)/synth.inputs | $(SYNTH_CELL_LIBS)
	@mkdir -p $(CLUSTER_LOGS) $(CLUSTER_REPORTS)
	env $(CLUSTER_SYNTH_ENV) REPORTS_DIR=$(CLUSTER_REPORTS) SYNTH_OUT=$@.tmp \
	  $(YOSYS) -q -l $(CLUSTER_LOGS)/1_synth.log -c flow/common/synth.tcl
	mv $@.tmp $@
	awk '/ cells$$/ && !total {total = $$1} / (iex_tile|fakeregfile_64x64)$$/ {macros += $$1} \
	  END {print "cells of the top, tiles and payload memories left out:", total - macros}' \
	  $(CLUSTER_REPORTS)/synth_stat.txt | tee $(CLUSTER_REPORTS)/synth_own_cells.txt

CLUSTER_FLOORPLAN_SCRIPTS := flow/iex_cluster/floorplan.tcl flow/iex_cluster/pins.tcl flow/common/libs.tcl flow/common/scan.tcl

$(CLUSTER_DIR)/floorplan.inputs: $(CLUSTER_DIR)/1_synth.v $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_LIBS) FORCE
	@$(STAMP) $@ $(CLUSTER_DIR)/1_synth.v $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_LIBS) $(CLUSTER_FLOORPLAN_SCRIPTS) \
	  --set "$(CLUSTER_FILES_ENV) $(CLUSTER_FLOORPLAN_ENV)" --set "$(PLATFORM_SETTINGS)"

$(CLUSTER_DIR)/2_floorplan.odb: $(CLUSTER_DIR)/floorplan.inputs | $(LIBS_SS)
	env $(CLUSTER_ENV) STA_CORNERS=SS NETLIST=$(CLUSTER_DIR)/1_synth.v OUT=$@ \
	  $(call run_openroad,$(CLUSTER_LOGS)/2_floorplan.log,flow/iex_cluster/floorplan.tcl)

$(CLUSTER_DIR)/pdn.inputs: $(CLUSTER_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/iex_cluster/pdn.tcl --set "$(CLUSTER_FILES_ENV) $(CLUSTER_PDN_ENV)" --set "$(PLATFORM_SETTINGS)"

$(CLUSTER_DIR)/3_pdn.odb: $(CLUSTER_DIR)/pdn.inputs
	env $(CLUSTER_ENV) IN=$(CLUSTER_DIR)/2_floorplan.odb OUT=$@ \
	  $(call run_openroad,$(CLUSTER_LOGS)/3_pdn.log,flow/iex_cluster/pdn.tcl)

CLUSTER_PLACE_SCRIPTS := flow/iex_cluster/place.tcl flow/iex_cluster/report.tcl flow/iex_cluster/scenes.tcl \
  flow/iex_cluster/stitch.tcl flow/iex_cluster/repair.tcl flow/common/slvt.tcl

$(CLUSTER_DIR)/global_place.inputs: $(CLUSTER_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(CLUSTER_TILE_LIBS) flow/iex_cluster/global_place.tcl flow/iex_cluster/scenes.tcl $(CLUSTER_SDC) \
	  --set "$(CLUSTER_FILES_ENV) $(CLUSTER_PDN_ENV) $(CLUSTER_PLACE_ENV)" --set "$(PLATFORM_SETTINGS)"

$(CLUSTER_DIR)/4_1_global_place.odb: $(CLUSTER_DIR)/global_place.inputs | $(LIBS_SS) $(LIBS_FF)
	env $(CLUSTER_ENV) IN=$(CLUSTER_DIR)/3_pdn.odb OUT=$@ \
	  $(call run_openroad,$(CLUSTER_LOGS)/4_1_global_place.log,flow/iex_cluster/global_place.tcl)

$(CLUSTER_DIR)/place.inputs: $(CLUSTER_DIR)/4_1_global_place.odb FORCE
	@$(STAMP) $@ $< $(CLUSTER_TILE_LIBS) $(CLUSTER_PLACE_SCRIPTS) $(CLUSTER_SDC) \
	  --set "$(CLUSTER_FILES_ENV) $(CLUSTER_PDN_ENV) $(CLUSTER_PLACE_ENV)" --set "$(PLATFORM_SETTINGS)"

$(CLUSTER_DIR)/4_place.odb: $(CLUSTER_DIR)/place.inputs | $(LIBS_SS) $(LIBS_FF)
	env $(CLUSTER_ENV) IN=$(CLUSTER_DIR)/4_1_global_place.odb OUT=$@ \
	  $(call run_openroad,$(CLUSTER_LOGS)/4_place.log,flow/iex_cluster/place.tcl)

.PHONY: cluster cluster-synth cluster-floorplan cluster-pdn cluster-place
cluster: cluster-views cluster-gds cluster-row-ends
cluster-synth: $(CLUSTER_DIR)/1_synth.v
cluster-floorplan: $(CLUSTER_DIR)/2_floorplan.odb
cluster-pdn: $(CLUSTER_DIR)/3_pdn.odb
cluster-place: $(CLUSTER_DIR)/4_place.odb

# CLOCK TREE, ROUTING AND FILL
# Repair leaves SLVT and RVT cells in the rows, and each flavour's implant needs fill of its own.
# BUFx12 trees estimated on M5 wires: the stock tree for the top's registers and hclk, and a
# binary tree of its own for the tiles' clock pins. Stages from here on take BACKEND_THREADS.
# Detailed routing starts only from a global route whose own setup WNS is above the floor.
CLUSTER_ROUTE_WNS_FLOOR ?= -30
CLUSTER_ALLOW_CONGESTION ?= 0
CLUSTER_CONGESTION_ITERATIONS ?= 50
# Tiles clocked later than the rest of the row, in ps at SS (doc/plan.rst, section Budgets).
CLUSTER_TILE_CLOCK_OFFSETS ?= u_tile6 15 u_tile7 15
CLUSTER_DROUTE_END_ITER ?= 64
CLUSTER_BACKEND_ENV := CLOCK_PORT=clk \
  FABRIC_CLOCK_PORT=hclk \
  TAP_RISE=8.0 \
  CLOCK_WIRE_LAYER=M5 \
  CLOCK_ROOT_BUFFER=BUFx12_ASAP7_75t_L \
  CLOCK_BUFFERS=BUFx12_ASAP7_75t_L \
  TILE_TREE_RISE=2.0 \
  LEAF_REACH=40 \
  TILE_TRUNK_BUFFER=BUFx12_ASAP7_75t_L \
  TILE_LEAF_BUFFER=BUFx16f_ASAP7_75t_L \
  MATCH_BUFFER=BUFx6f_ASAP7_75t_L \
  PAYLOAD_CLOCK_BUFFER=BUFx4f_ASAP7_75t_L \
  PAYLOAD_CLOCK_LEAD=50 \
  MATCH_TOLERANCE=8 \
  MATCH_LEAD=45 \
  MATCH_STEP=15 \
  MATCH_BUFFERS_MAX=40 \
  'TILE_CLOCK_OFFSETS=$(CLUSTER_TILE_CLOCK_OFFSETS)' \
  ROUTING_ADJUSTMENT=0.1 \
  CHANNEL_LOW_ADJUSTMENT=0.9 \
  GUARD_ROUTING_LAYER=M8 \
  SLEW_MARGIN=30 \
  CAP_MARGIN=20 \
  ROUTE_WNS_FLOOR=$(CLUSTER_ROUTE_WNS_FLOOR) \
  ALLOW_CONGESTION=$(CLUSTER_ALLOW_CONGESTION) \
  CONGESTION_ITERATIONS=$(CLUSTER_CONGESTION_ITERATIONS) \
  DROUTE_END_ITER=$(CLUSTER_DROUTE_END_ITER) \
  'FILL_CELLS=DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
    DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R' \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
CLUSTER_BACKEND_SETTINGS := FLOW_HOME=$(FLOW_HOME) BACKEND_THREADS=$(BACKEND_THREADS)
CLUSTER_BACKEND_RUN = env $(CLUSTER_ENV) $(CLUSTER_BACKEND_ENV) NUM_THREADS=$(BACKEND_THREADS)
CLUSTER_STAGE_SCRIPTS := flow/iex_cluster/scenes.tcl flow/iex_cluster/repair.tcl flow/iex_cluster/clock.tcl \
  flow/iex_cluster/report.tcl flow/common/slvt.tcl

$(CLUSTER_DIR)/cts.inputs: $(CLUSTER_DIR)/4_place.odb FORCE
	@$(STAMP) $@ $< $(CLUSTER_TILE_LIBS) flow/iex_cluster/cts.tcl $(CLUSTER_STAGE_SCRIPTS) $(CLUSTER_SDC) \
	  --set "$(CLUSTER_PLACE_ENV) $(CLUSTER_BACKEND_ENV)" --set "$(CLUSTER_BACKEND_SETTINGS)"

$(CLUSTER_DIR)/4_2_clock_tree.odb: $(CLUSTER_DIR)/cts.inputs | $(LIBS_SS) $(LIBS_FF)
	@echo 'iex_cluster: clock trees, log in $(CLUSTER_LOGS)/4_2_clock_tree.log'
	@$(CLUSTER_BACKEND_RUN) IN=$(CLUSTER_DIR)/4_place.odb OUT=$@ \
	  $(call run_backend,$(CLUSTER_LOGS)/4_2_clock_tree.log,flow/iex_cluster/cts.tcl)

$(CLUSTER_DIR)/cts_repair.inputs: $(CLUSTER_DIR)/4_2_clock_tree.odb FORCE
	@$(STAMP) $@ $< $(CLUSTER_TILE_LIBS) flow/iex_cluster/cts_repair.tcl $(CLUSTER_STAGE_SCRIPTS) $(CLUSTER_SDC) \
	  --set "$(CLUSTER_PLACE_ENV) $(CLUSTER_BACKEND_ENV)" --set "$(CLUSTER_BACKEND_SETTINGS)"

$(CLUSTER_DIR)/4_cts.odb: $(CLUSTER_DIR)/cts_repair.inputs | $(LIBS_SS) $(LIBS_FF)
	@echo 'iex_cluster: timing repair after the clock trees, log in $(CLUSTER_LOGS)/4_cts.log'
	@$(CLUSTER_BACKEND_RUN) IN=$(CLUSTER_DIR)/4_2_clock_tree.odb OUT=$@ \
	  $(call run_backend,$(CLUSTER_LOGS)/4_cts.log,flow/iex_cluster/cts_repair.tcl)

$(CLUSTER_DIR)/grt.inputs: $(CLUSTER_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(CLUSTER_TILE_LIBS) flow/iex_cluster/global_route.tcl $(CLUSTER_STAGE_SCRIPTS) $(CLUSTER_SDC) \
	  --set "$(CLUSTER_PLACE_ENV) $(CLUSTER_BACKEND_ENV)" --set "$(CLUSTER_BACKEND_SETTINGS)"

$(CLUSTER_DIR)/5_1_grt.odb: $(CLUSTER_DIR)/grt.inputs | $(LIBS_SS) $(LIBS_FF)
	@echo 'iex_cluster: global route, log in $(CLUSTER_LOGS)/5_1_grt.log'
	@$(CLUSTER_BACKEND_RUN) IN=$(CLUSTER_DIR)/4_cts.odb OUT=$@ \
	  $(call run_backend,$(CLUSTER_LOGS)/5_1_grt.log,flow/iex_cluster/global_route.tcl)

$(CLUSTER_DIR)/route.inputs: $(CLUSTER_DIR)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< flow/iex_cluster/route.tcl --set "$(CLUSTER_PLACE_ENV) $(CLUSTER_BACKEND_ENV)" \
	  --set "$(CLUSTER_BACKEND_SETTINGS)"

$(CLUSTER_DIR)/5_route.odb: $(CLUSTER_DIR)/route.inputs
	@echo 'iex_cluster: fill and detailed route, log in $(CLUSTER_LOGS)/5_route.log'
	@$(CLUSTER_BACKEND_RUN) IN=$(CLUSTER_DIR)/5_1_grt.odb OUT=$@ \
	  $(call run_backend,$(CLUSTER_LOGS)/5_route.log,flow/iex_cluster/route.tcl)

# ECO
# Repair on the extracted routes, at every corner, before the final database. Only new and
# changed cells move, and only changed nets are routed again. CLUSTER_ECO_REPAIRS picks the
# repairs of design, setup and hold, as in the tile's ECO stage. Slew is repaired 15% inside
# the library's limit (cluster_route_d left one pin at 0.493 ns against 0.32 ns). A second
# pass, a stage of its own, sizes the drivers that the first pass's routes leave over the limit
# and repairs setup and hold again, judged on the first pass's extracted routes
# (CLUSTER_ECO2_REPAIRS). The first pass judges the nets it changes by wire-load models
# (EST-0027): in signoff_clean_c its hold buffers and new routes took the payload memory's read
# data into tile 7's n_rr_sel from -4.2 to -22.4 ps at SS, and in signoff_clean_e they left
# scan_in[1] into tile 0 at -9.6 ps of hold at FF after a repair to +15.0 ps, neither of which
# its own estimates showed. Hold is repaired to a margin of 15 ps, which the tile's views read
# optimistic by about 10 ps against flat timing (flow/iex_cluster/eco.tcl). The second pass
# repairs setup to a margin of 15 ps as well: in signoff_clean_f it left the payload memory's
# read data into u_tile0/n_rr_sel[24] at +7.4 ps by its estimates and -2.4 ps on its routes.
# The second, third and fourth passes run through flow/iex_cluster/eco_later.tcl, which routes a net
# globally again when a repair stops on its route as loaded from the database (RSZ-0074).
CLUSTER_ECO_REPAIRS ?= design setup hold
CLUSTER_ECO2_REPAIRS ?= slew setup hold
CLUSTER_ECO_HOLD_MARGIN ?= 15
CLUSTER_ECO2_SETUP_MARGIN ?= 15
$(CLUSTER_DIR)/eco.inputs: $(CLUSTER_DIR)/5_route.odb $(CLUSTER_DIR)/tile_abstract.check $(CLUSTER_FINAL_TILE_LIBS) FORCE
	@$(STAMP) $@ $< $(CLUSTER_FINAL_TILE_LIBS) flow/common/extract.tcl flow/common/eco.tcl flow/iex_cluster/eco.tcl \
	  flow/iex_cluster/clock_retune.tcl \
	  $(CLUSTER_STAGE_SCRIPTS) $(CLUSTER_SDC) --set "$(CLUSTER_PLACE_ENV) $(CLUSTER_BACKEND_ENV) ECO_REPAIRS=$(CLUSTER_ECO_REPAIRS) ECO_SLEW_MARGIN=15 ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) ECO_CLOCK_RETUNE=1" \
	  --set "$(CLUSTER_BACKEND_SETTINGS)"

$(CLUSTER_DIR)/5_2_eco_repair.odb: $(CLUSTER_DIR)/eco.inputs | $(LIBS_ALL)
	@echo 'iex_cluster: extraction of the routes, log in $(CLUSTER_LOGS)/5_2_eco_extract.log'
	@$(CLUSTER_BACKEND_RUN) IN=$(CLUSTER_DIR)/5_route.odb SPEF=$(CLUSTER_DIR)/5_route.spef \
	  $(call run_backend,$(CLUSTER_LOGS)/5_2_eco_extract.log,flow/common/extract.tcl)
	@echo 'iex_cluster: repair on the routes, log in $(CLUSTER_LOGS)/5_2_eco_repair.log'
	@$(CLUSTER_BACKEND_RUN) TILE_VIEWS=$(CLUSTER_FINAL_TILE_VIEWS) 'STA_CORNERS=$(CORNERS)' 'ECO_REPAIRS=$(CLUSTER_ECO_REPAIRS)' ECO_SLEW_MARGIN=15 ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) \
	  ECO_CLOCK_RETUNE=1 IN=$(CLUSTER_DIR)/5_route.odb SPEF=$(CLUSTER_DIR)/5_route.spef OUT=$@ \
	  $(call run_backend,$(CLUSTER_LOGS)/5_2_eco_repair.log,flow/iex_cluster/eco.tcl)

$(CLUSTER_DIR)/eco2.inputs: $(CLUSTER_DIR)/5_2_eco_repair.odb $(CLUSTER_FINAL_TILE_LIBS) FORCE
	@$(STAMP) $@ $< $(CLUSTER_DIR)/5_2_eco_repair.spef $(CLUSTER_FINAL_TILE_LIBS) flow/common/eco.tcl flow/iex_cluster/eco.tcl \
	  flow/iex_cluster/eco_later.tcl \
	  $(CLUSTER_STAGE_SCRIPTS) $(CLUSTER_SDC) --set "$(CLUSTER_PLACE_ENV) $(CLUSTER_BACKEND_ENV) ECO_REPAIRS=$(CLUSTER_ECO2_REPAIRS) ECO_SLEW_MARGIN=15 ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) SETUP_MARGIN=$(CLUSTER_ECO2_SETUP_MARGIN)" \
	  --set "$(CLUSTER_BACKEND_SETTINGS)"

$(CLUSTER_DIR)/5_2_eco.odb: $(CLUSTER_DIR)/eco2.inputs | $(LIBS_ALL)
	@echo 'iex_cluster: slew and setup on the routes of the repair, log in $(CLUSTER_LOGS)/5_2_eco.log'
	@$(CLUSTER_BACKEND_RUN) TILE_VIEWS=$(CLUSTER_FINAL_TILE_VIEWS) 'STA_CORNERS=$(CORNERS)' 'ECO_REPAIRS=$(CLUSTER_ECO2_REPAIRS)' ECO_SLEW_MARGIN=15 ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) \
	  SETUP_MARGIN=$(CLUSTER_ECO2_SETUP_MARGIN) IN=$(CLUSTER_DIR)/5_2_eco_repair.odb SPEF=$(CLUSTER_DIR)/5_2_eco_repair.spef OUT=$@ \
	  $(call run_backend,$(CLUSTER_LOGS)/5_2_eco.log,flow/iex_cluster/eco_later.tcl)

# A third pass repairs what the second pass's extracted routes still miss: the drivers of pins
# over the slew limit are sized, and with setup missed at any scene, paths are sized to
# CLUSTER_ECO3_SETUP_MARGIN. Sizing adds no net, but the resized cells' nets are routed again
# afterwards, which moves the slack it judged; the fourth pass below answers that. With nothing
# missed the database goes on as it is.
CLUSTER_ECO3_REPAIRS ?= slew setup
CLUSTER_ECO3_SETUP_MARGIN ?= 10
CLUSTER_ECO3_ENV := 'ECO_REPAIRS=$(CLUSTER_ECO3_REPAIRS)' ECO_ONLY_MISSED=1 ECO_SLEW_MARGIN=15 \
  ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) SETUP_MARGIN=$(CLUSTER_ECO3_SETUP_MARGIN)
$(CLUSTER_DIR)/eco3.inputs: $(CLUSTER_DIR)/5_2_eco.odb $(CLUSTER_FINAL_TILE_LIBS) FORCE
	@$(STAMP) $@ $< $(CLUSTER_DIR)/5_2_eco.spef $(CLUSTER_FINAL_TILE_LIBS) flow/common/eco.tcl flow/iex_cluster/eco.tcl \
	  flow/iex_cluster/eco_later.tcl \
	  $(CLUSTER_STAGE_SCRIPTS) $(CLUSTER_SDC) --set "$(CLUSTER_PLACE_ENV) $(CLUSTER_BACKEND_ENV) $(CLUSTER_ECO3_ENV)" \
	  --set "$(CLUSTER_BACKEND_SETTINGS)"

$(CLUSTER_DIR)/5_3_eco_slew.odb: $(CLUSTER_DIR)/eco3.inputs | $(LIBS_ALL)
	@echo 'iex_cluster: slew and setup on the routes of the second pass, log in $(CLUSTER_LOGS)/5_3_eco_slew.log'
	@$(CLUSTER_BACKEND_RUN) TILE_VIEWS=$(CLUSTER_FINAL_TILE_VIEWS) 'STA_CORNERS=$(CORNERS)' $(CLUSTER_ECO3_ENV) \
	  IN=$(CLUSTER_DIR)/5_2_eco.odb SPEF=$(CLUSTER_DIR)/5_2_eco.spef OUT=$@ \
	  $(call run_backend,$(CLUSTER_LOGS)/5_3_eco_slew.log,flow/iex_cluster/eco_later.tcl)

# A fourth pass does the same on the third pass's extracted routes. The third pass's sizing
# moves the cells that it sizes and routes their nets again, which moves the slack it judged:
# in signoff_clean_m it ended at +6.4 ps by its estimate and -7.8 ps on its routes (payload
# memory read data of lane 3 into u_tile2/n_gate[3], behind a buffer that it had sized up). So
# the fourth pass aims CLUSTER_ECO4_SETUP_MARGIN above zero, the estimate's error there and more.
CLUSTER_ECO4_SETUP_MARGIN ?= 20
CLUSTER_ECO4_ENV := 'ECO_REPAIRS=$(CLUSTER_ECO3_REPAIRS)' ECO_ONLY_MISSED=1 ECO_SLEW_MARGIN=15 \
  ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) SETUP_MARGIN=$(CLUSTER_ECO4_SETUP_MARGIN)
$(CLUSTER_DIR)/eco4.inputs: $(CLUSTER_DIR)/5_3_eco_slew.odb $(CLUSTER_FINAL_TILE_LIBS) FORCE
	@$(STAMP) $@ $< $(CLUSTER_DIR)/5_3_eco_slew.spef $(CLUSTER_FINAL_TILE_LIBS) flow/common/eco.tcl flow/iex_cluster/eco.tcl \
	  flow/iex_cluster/eco_later.tcl \
	  $(CLUSTER_STAGE_SCRIPTS) $(CLUSTER_SDC) --set "$(CLUSTER_PLACE_ENV) $(CLUSTER_BACKEND_ENV) $(CLUSTER_ECO4_ENV)" \
	  --set "$(CLUSTER_BACKEND_SETTINGS)"

$(CLUSTER_DIR)/5_4_eco.odb: $(CLUSTER_DIR)/eco4.inputs | $(LIBS_ALL)
	@echo 'iex_cluster: slew and setup on the routes of the third pass, log in $(CLUSTER_LOGS)/5_4_eco.log'
	@$(CLUSTER_BACKEND_RUN) TILE_VIEWS=$(CLUSTER_FINAL_TILE_VIEWS) 'STA_CORNERS=$(CORNERS)' $(CLUSTER_ECO4_ENV) \
	  IN=$(CLUSTER_DIR)/5_3_eco_slew.odb SPEF=$(CLUSTER_DIR)/5_3_eco_slew.spef OUT=$@ \
	  $(call run_backend,$(CLUSTER_LOGS)/5_4_eco.log,flow/iex_cluster/eco_later.tcl)

$(CLUSTER_DIR)/final.inputs: $(CLUSTER_DIR)/5_4_eco.odb FORCE
	@$(STAMP) $@ $< flow/iex_cluster/final.tcl --set "$(CLUSTER_BACKEND_SETTINGS)"

$(CLUSTER_DIR)/6_final.odb: $(CLUSTER_DIR)/final.inputs
	@echo 'iex_cluster: final database, DEF and netlists, log in $(CLUSTER_LOGS)/6_final.log'
	@$(CLUSTER_BACKEND_RUN) IN=$(CLUSTER_DIR)/5_4_eco.odb OUT=$@ \
	  $(call run_backend,$(CLUSTER_LOGS)/6_final.log,flow/iex_cluster/final.tcl)

# GDS
# KLayout streams the DEF with the platform's layer map and puts in the kit's cells and the
# tile's layout as instances. The payload memory has no layout and stays an empty black box.
CLUSTER_TILE_GDS ?= $(BUILD)/iex_tile/6_final.gds
CLUSTER_GDS_ALLOW_EMPTY ?= fakeregfile_64x64
CLUSTER_GDS_CELLS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(CLUSTER_DIR)/6_final.gds: $(CLUSTER_DIR)/6_final.odb $(CLUSTER_TILE_GDS) flow/iex_cluster/gds.py
	@echo 'iex_cluster: GDS, log in $(CLUSTER_LOGS)/6_gds.log'
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(CLUSTER_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(PAYLOAD_LEF) $(CLUSTER_FINAL_TILE_LEF) \
	  --reference-dir $(CLUSTER_DIR)
	@klayout -zz -rd design_name=iex_cluster -rd in_def=$(CLUSTER_DIR)/6_final.def \
	  -rd in_files="$(CLUSTER_GDS_CELLS) $(CLUSTER_TILE_GDS)" -rd allow_empty='$(CLUSTER_GDS_ALLOW_EMPTY)' \
	  -rd tech_file=$(CLUSTER_DIR)/klayout.lyt -rd out_file=$@.tmp.gds \
	  -r flow/iex_cluster/gds.py > $(CLUSTER_LOGS)/6_gds.log 2>&1 || (tail $(CLUSTER_LOGS)/6_gds.log; exit 1)
	@mv $@.tmp.gds $@

# VIEWS
# Everything comes from the final database. One session for each corner: with several loaded,
# every view gets the slow clock-to-output.
CLUSTER_VIEWS := $(CLUSTER_DIR)/views

$(CLUSTER_DIR)/views.inputs: $(CLUSTER_DIR)/6_final.odb $(CLUSTER_FINAL_TILE_LIBS) FORCE
	@$(STAMP) $@ $< $(CLUSTER_FINAL_TILE_LIBS) flow/iex_cluster/abstract.tcl flow/iex_cluster/timing_model.tcl \
	  flow/common/views.tcl $(CLUSTER_STAGE_SCRIPTS) $(CLUSTER_SDC) --set "$(CLUSTER_BACKEND_ENV)" --set "$(CLUSTER_BACKEND_SETTINGS)"

$(CLUSTER_VIEWS)/iex_cluster.lef: $(CLUSTER_DIR)/views.inputs
	@mkdir -p $(@D)
	@echo 'iex_cluster: abstract, log in $(CLUSTER_LOGS)/7_abstract.log'
	@$(CLUSTER_BACKEND_RUN) IN=$(CLUSTER_DIR)/6_final.odb OUT=$@ \
	  $(call run_backend,$(CLUSTER_LOGS)/7_abstract.log,flow/iex_cluster/abstract.tcl)

$(CLUSTER_VIEWS)/iex_cluster_%.lib $(CLUSTER_VIEWS)/iex_cluster_%.spef: $(CLUSTER_DIR)/views.inputs | $(LIBS_ALL)
	@mkdir -p $(@D)
	@echo 'iex_cluster: $* parasitics and timing model, log in $(CLUSTER_LOGS)/7_timing_model_$*.log'
	@$(CLUSTER_BACKEND_RUN) TILE_VIEWS=$(CLUSTER_FINAL_TILE_VIEWS) IN=$(CLUSTER_DIR)/6_final.odb OUT=$(CLUSTER_VIEWS)/iex_cluster_$*.lib \
	  SPEF=$(CLUSTER_VIEWS)/iex_cluster_$*.spef STA_CORNERS=$* STAGE=6_final_$* \
	  $(call run_backend,$(CLUSTER_LOGS)/7_timing_model_$*.log,flow/iex_cluster/timing_model.tcl)

$(CLUSTER_VIEWS)/iex_cluster.v: $(CLUSTER_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(CLUSTER_DIR)/6_final.v $@

# The row-end constants go into each mode's SDC view, which then stands alone.
inline_row_ends = sed -e '/^\# ROW ENDS$$/d' -e '/^source flow\/sdc\/iex_cluster.row_ends.sdc$$/{r flow/sdc/iex_cluster.row_ends.sdc' -e 'd}' $(1)

$(CLUSTER_VIEWS)/iex_cluster.sdc: $(CLUSTER_SDC)
	@mkdir -p $(@D)
	$(call inline_row_ends,$(CLUSTER_FUNC_SDC)) > $@

$(CLUSTER_VIEWS)/iex_cluster.shift.sdc: $(CLUSTER_SDC)
	@mkdir -p $(@D)
	$(call inline_row_ends,$(CLUSTER_SHIFT_SDC)) > $@

CLUSTER_VIEW_FILES := $(CLUSTER_VIEWS)/iex_cluster.lef $(CLUSTER_VIEWS)/iex_cluster.v $(CLUSTER_VIEWS)/iex_cluster.sdc \
  $(CLUSTER_VIEWS)/iex_cluster.shift.sdc \
  $(foreach corner,$(CORNERS),$(CLUSTER_VIEWS)/iex_cluster_$(corner).lib $(CLUSTER_VIEWS)/iex_cluster_$(corner).spef)

# CHECKS
# The row-end case analysis of the SDC, held against the flat netlist of the top and the tile.
# The check runs once on a file that holds two pins wrongly and must fail there.
CLUSTER_TILE_NETLIST ?= $(firstword $(wildcard $(CLUSTER_FINAL_TILE_VIEWS)/iex_tile.v) $(BUILD)/iex_tile/1_synth.v)
row_ends_check = env TILE_NETLIST=$(CLUSTER_TILE_NETLIST) NETLIST=$(CLUSTER_DIR)/1_synth.v PAYLOAD_LIB=$(PAYLOAD_LIB) \
  ROW_ENDS_SDC=$(1) sta -no_init -no_splash -exit flow/iex_cluster/row_ends_check.tcl > $(2) 2>&1

cluster-row-ends: $(CLUSTER_DIR)/1_synth.v $(CLUSTER_TILE_NETLIST) | $(LIBS_SS)
	@$(call row_ends_check,flow/sdc/iex_cluster.row_ends.sdc,$(CLUSTER_LOGS)/row_ends.log) \
	  || (grep '^row ends' $(CLUSTER_LOGS)/row_ends.log; exit 1)
	@grep '^row ends' $(CLUSTER_LOGS)/row_ends.log
	@if $(call row_ends_check,flow/iex_cluster/row_ends_bad.sdc,$(CLUSTER_LOGS)/row_ends_bad.log); \
	  then echo "row ends: the check passed pins held wrongly"; exit 1; \
	  else grep '^row ends' $(CLUSTER_LOGS)/row_ends_bad.log | tail -1; fi

.PHONY: cluster-cts cluster-grt cluster-route cluster-eco cluster-final cluster-gds cluster-views cluster-row-ends
.PHONY: cluster-early cluster-signoff
cluster-cts: $(CLUSTER_DIR)/4_cts.odb
cluster-grt: $(CLUSTER_DIR)/5_1_grt.odb
cluster-route: $(CLUSTER_DIR)/5_route.odb
cluster-eco: $(CLUSTER_DIR)/5_4_eco.odb
cluster-final: $(CLUSTER_DIR)/6_final.odb
cluster-gds: $(CLUSTER_DIR)/6_final.gds
cluster-views: $(CLUSTER_VIEW_FILES)

# GRID ESTIMATE
# OpenROAD's static drop analysis of the placed top with the grid it has (an estimate for
# comparing grids, not the sign-off figure; see the script).
.PHONY: cluster-grid-estimate
cluster-grid-estimate: | $(LIBS_TT)
	@mkdir -p $(CLUSTER_REPORTS)/grid_estimate
	@env $(CLUSTER_FILES_ENV) IN=$(CLUSTER_DIR)/4_place.odb OUT_PREFIX=$(CLUSTER_REPORTS)/grid_estimate/place \
	  $(call run_openroad,$(CLUSTER_LOGS)/grid_estimate.log,flow/iex_cluster/grid_estimate.tcl)
	@grep -A8 '^Net' $(CLUSTER_LOGS)/grid_estimate.log | grep 'Net\|Worstcase IR\|Percentage'

cluster-early: $(CLUSTER_DIR)/1_synth.v
	signoff run signoff/iex_cluster.toml --early $< --out $(BUILD)/ci/early_cluster

cluster-signoff: $(CLUSTER_DIR)/6_final.gds $(CLUSTER_VIEW_FILES)
	signoff run signoff/iex_cluster.toml -D build=$(BUILD) -D tile_views=$(CLUSTER_FINAL_TILE_VIEWS) --out $(CLUSTER_DIR)/signoff
