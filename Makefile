include flow/common.mk
include flow/iex_tile.mk
include flow/iex_cluster.mk
include checks/checks.mk

.PHONY: all ci
all: tile cluster

ci:
	$(PYTHON) flow/checks/run_ci.py
