include flow/common.mk
include flow/iex_tile.mk
include flow/iex_cluster.mk
include checks/checks.mk

.PHONY: all ci
all: tile cluster

ci:
	$(PYTHON) flow/checks/run_ci.py

# MODEL CHECKING (needs the Debian package rumur; not part of CI)
.PHONY: model
model:
	model/murphi/run.sh

# SIGN-OFF
# Every level from RTL to GDS, then the sign-off command on each level and the own checks.
# Each step runs even when an earlier one fails, and the target fails if any did.
.PHONY: signoff
signoff: tile cluster
	@status=0; \
	signoff run signoff/iex_tile.toml --out $(BUILD)/signoff/iex_tile || status=1; \
	signoff run signoff/iex_cluster.toml --out $(BUILD)/signoff/iex_cluster || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status
