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
.PHONY: signoff
signoff: tile cluster
	signoff run signoff/iex_tile.toml --out build/signoff/iex_tile
	signoff run signoff/iex_cluster.toml --out build/signoff/iex_cluster
	$(MAKE) checks
