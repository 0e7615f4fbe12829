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

# MACRO VIEWS
# The top is built against the tile's abstract and per-corner timing models.
CLUSTER_TILE_VIEWS ?= $(TILE_VIEWS)
CLUSTER_TILE_LEF := $(CLUSTER_TILE_VIEWS)/iex_tile.lef
CLUSTER_TILE_LIBS := $(foreach corner,$(CORNERS),$(CLUSTER_TILE_VIEWS)/iex_tile_$(corner).lib)
PAYLOAD_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
PAYLOAD_LIB := $(LIB_DIR)/fakeregfile_64x64.lib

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
  CHANNEL=4.0 \
  SOUTH_STRIP=14.0 \
  NORTH_STRIP=36.0 \
  SIDE_MARGIN=6.5 \
  CORE_MARGIN=1.08 \
  TILE_GRID_X=0.144 \
  TILE_GRID_Y=8.64 \
  PAYLOAD_GAP=24.0 \
  PAYLOAD_PAIR_OFFSET=40.0 \
  MACRO_HALO=2.16 \
  TAP_CELL=TAPCELL_ASAP7_75t_R \
  TAP_DISTANCE=25 \
  'TIEHI=TIEHIx1_ASAP7_75t_L/H' \
  'TIELO=TIELOx1_ASAP7_75t_L/L' \
  PIN_PITCH=0.096 \
  PIN_DEPTH=0.096

# POWER GRID
CLUSTER_PDN_ENV := PDN_M7_WIDTH=0.544 \
  PDN_M7_PITCH=5.4 \
  PDN_MESH_WIDTH=1.6 \
  PDN_M8_PITCH=25.0 \
  PDN_M9_PITCH=50.0 \
  BUMP_PITCH=50.0 \
  PAYLOAD_M5_WIDTH=0.12 \
  PAYLOAD_M5_PITCH=2.0 \
  PAYLOAD_M6_WIDTH=0.288 \
  PAYLOAD_M6_PITCH=5.4

# PLACEMENT
CLUSTER_PLACE_ENV := SDC_FILE=$(CLUSTER_FUNC_SDC) \
  PLACE_DENSITY=0.55 \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M7 \
  MIN_CLOCK_LAYER=M4 \
  PORT_BUFFER=BUFx2_ASAP7_75t_L \
  'REPAIR_DONT_USE=*_ASAP7_75t_SL *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  'STA_CORNERS=SS FF'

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

CLUSTER_FLOORPLAN_SCRIPTS := flow/iex_cluster/floorplan.tcl flow/iex_cluster/pins.tcl flow/common/libs.tcl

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

CLUSTER_PLACE_SCRIPTS := flow/iex_cluster/place.tcl flow/iex_cluster/report.tcl flow/common/libs.tcl

$(CLUSTER_DIR)/place.inputs: $(CLUSTER_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(CLUSTER_TILE_LIBS) $(CLUSTER_PLACE_SCRIPTS) $(CLUSTER_FUNC_SDC) \
	  --set "$(CLUSTER_FILES_ENV) $(CLUSTER_PDN_ENV) $(CLUSTER_PLACE_ENV)" --set "$(PLATFORM_SETTINGS)"

$(CLUSTER_DIR)/4_place.odb: $(CLUSTER_DIR)/place.inputs | $(LIBS_SS) $(LIBS_FF)
	env $(CLUSTER_ENV) IN=$(CLUSTER_DIR)/3_pdn.odb OUT=$@ \
	  $(call run_openroad,$(CLUSTER_LOGS)/4_place.log,flow/iex_cluster/place.tcl)

.PHONY: cluster cluster-synth cluster-floorplan cluster-pdn cluster-place
cluster: cluster-place
cluster-synth: $(CLUSTER_DIR)/1_synth.v
cluster-floorplan: $(CLUSTER_DIR)/2_floorplan.odb
cluster-pdn: $(CLUSTER_DIR)/3_pdn.odb
cluster-place: $(CLUSTER_DIR)/4_place.odb
