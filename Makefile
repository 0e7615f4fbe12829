include flow/common.mk
include flow/iex_tile.mk
include flow/iex_cluster.mk
include checks/checks.mk

.PHONY: all ci
all: tile cluster

ci:
	$(PYTHON) flow/checks/run_ci.py

# GENERATED SIGN-OFF ENTRIES
# The budget of every farther hop of the tile's row crossings in both modes, from the table in its
# constraints.
.PHONY: signoff-hops signoff-hops-check
signoff-hops:
	$(PYTHON) flow/common/hop_budgets.py $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) signoff/iex_tile.hops.toml

signoff-hops-check:
	@mkdir -p $(BUILD)
	$(PYTHON) flow/common/hop_budgets.py $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) $(BUILD)/iex_tile.hops.toml
	cmp signoff/iex_tile.hops.toml $(BUILD)/iex_tile.hops.toml

# HAND-OFF
# The views of both levels as the last build left them, copied with their sizes and SHA-256
# sums, and the procedures that flat timing with OpenSTA needs for the clock gates held open.
# Nothing is rebuilt here, and a missing view stops the target.
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := $(addprefix iex_tile:,$(TILE_DIR)/6_final.gds $(TILE_VIEW_FILES)) \
  $(addprefix iex_cluster:,$(CLUSTER_DIR)/6_final.gds $(CLUSTER_VIEW_FILES) flow/common/held_open_gates.tcl)

.PHONY: handoff
handoff:
	@$(PYTHON) flow/common/handoff.py $(HANDOFF) $(HANDOFF_FILES)

# MODEL CHECKING (needs the Debian package rumur; not part of CI)
.PHONY: model
model:
	model/murphi/run.sh

# SIGN-OFF
# Every level from RTL to GDS, then the sign-off command on each level and the own checks.
# Both levels are routed at the same time, and the tile's sign-off runs while the top's ECO
# does. Each step runs even when an earlier one fails, and the target fails if any did. The
# top's level check reads the tile's run under build/signoff, whatever BUILD is. The floors that
# guard detailed routing keep their values, so that a run whose global route is far from closure
# stops there, and so that every stage built by make tile or make cluster is kept. The times of
# each step go to build/signoff/times.txt.
SIGNOFF_TIMES := build/signoff/times.txt
signoff_step = echo "$$(date -u +%FT%TZ) $(1)" >> $(SIGNOFF_TIMES)

.PHONY: signoff signoff-levels signoff-tile-run signoff-cluster-run
signoff:
	@mkdir -p build/signoff; rm -f build/signoff/*.status; $(call signoff_step,start)
	@status=0; \
	$(MAKE) -k -j4 signoff-levels || status=1; \
	$(call signoff_step,checks); \
	$(MAKE) checks || status=1; \
	$(call signoff_step,end); \
	for level in iex_tile iex_cluster; do \
	  test "$$(cat build/signoff/$$level.status 2>/dev/null)" = 0 || { echo "$$level: sign-off did not pass"; status=1; }; \
	  if test ! -f build/signoff/$$level/report.json; then \
	    echo "$$level: not signed off, sign-off wrote no report (build/signoff/$$level/report.json)"; status=1; \
	  else $(PYTHON) -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
	    build/signoff/$$level/report.json || { echo "$$level: not signed off, the verdict is not SIGNOFF PASS"; status=1; }; fi; \
	done; \
	exit $$status

signoff-levels: signoff-tile-run signoff-cluster-run

signoff-tile-run: tile
	@$(call signoff_step,iex_tile sign-off)
	@signoff run signoff/iex_tile.toml -D build=$(BUILD) --out build/signoff/iex_tile; \
	echo $$? > build/signoff/iex_tile.status; $(call signoff_step,iex_tile sign-off done)

signoff-cluster-run: cluster signoff-tile-run
	@$(call signoff_step,iex_cluster sign-off)
	@signoff run signoff/iex_cluster.toml -D build=$(BUILD) -D tile_views=$(CLUSTER_FINAL_TILE_VIEWS) \
	  --out build/signoff/iex_cluster; \
	echo $$? > build/signoff/iex_cluster.status; $(call signoff_step,iex_cluster sign-off done)
