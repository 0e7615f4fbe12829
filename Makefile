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

# MODEL CHECKING (needs the Debian package rumur; not part of CI)
.PHONY: model
model:
	model/murphi/run.sh

# SIGN-OFF
# Every level from RTL to GDS, then the sign-off command on each level and the own checks.
# Each step runs even when an earlier one fails, and the target fails if any did.
# The top's level check reads the tile's run under build/signoff, whatever BUILD is. A first
# full pass routes however far setup is from closure, so the floors that guard detailed
# routing are lowered here.
.PHONY: signoff
signoff: TILE_ROUTE_WNS_FLOOR = -1000
signoff: CLUSTER_ROUTE_WNS_FLOOR = -1000
signoff: tile cluster
	@status=0; \
	signoff run signoff/iex_tile.toml -D build=$(BUILD) --out build/signoff/iex_tile || status=1; \
	signoff run signoff/iex_cluster.toml -D build=$(BUILD) -D tile_views=$(CLUSTER_FINAL_TILE_VIEWS) \
	  --out build/signoff/iex_cluster || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status
