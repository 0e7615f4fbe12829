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
