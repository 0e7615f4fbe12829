#!/usr/bin/env python3
import os
import subprocess
import sys
import time

BUILD = "build"
MAKE = ["make", f"NUM_THREADS={os.environ.get('NUM_THREADS', '4')}"]

# STEPS
# Each step is a command that must exit 0. The flow steps run in order because each needs the
# one before it.
STEPS = [
    ("sign-off lock, design and bench: tile",
     ["signoff", "run", "signoff/iex_tile.toml", "--only", "lock,design,bench", "--out", f"{BUILD}/ci/so_tile"]),
    ("sign-off lock, design and bench: cluster",
     ["signoff", "run", "signoff/iex_cluster.toml", "--only", "lock,design,bench", "--out", f"{BUILD}/ci/so_cluster"]),
    ("reference model tests",
     [sys.executable, "-m", "pytest", "-q", "model"]),
    ("tile flow through placement",
     MAKE + ["tile-place"]),
    ("tile constraints, placement and supply",
     MAKE + ["tile-gate"]),
    ("tile floorplan and scan targets",
     MAKE + ["tile-floorplan-check"]),
    ("checks fail on bad inputs",
     MAKE + ["checks-fail"]),
    ("sign-off early: tile placement",
     ["signoff", "run", "signoff/iex_tile.toml", "--early", f"{BUILD}/iex_tile/4_place.odb", "--out", f"{BUILD}/ci/early_tile"]),
    ("tile abstract views",
     MAKE + ["-j3", "tile-views"]),
    ("cluster synthesis",
     MAKE + [f"{BUILD}/iex_cluster/1_synth.v"]),
    ("sign-off early: cluster netlist",
     ["signoff", "run", "signoff/iex_cluster.toml", "--early", f"{BUILD}/iex_cluster/1_synth.v", "--out", f"{BUILD}/ci/early_cluster"]),
]


def main():
    os.makedirs(f"{BUILD}/ci", exist_ok=True)
    passed = 0
    failed = 0
    for name, command in STEPS:
        print(f"=== {name}: {' '.join(command)}", flush=True)
        start = time.monotonic()
        try:
            result = subprocess.run(command)
            code = result.returncode
        except OSError as error:
            print(error)
            code = 127
        seconds = time.monotonic() - start
        # pytest's exit 5 (no tests collected) is a failure like any other.
        if code == 0:
            passed += 1
            print(f"=== PASS {name} ({seconds:.0f} s)", flush=True)
        else:
            failed += 1
            print(f"=== FAIL {name}: exit {code} ({seconds:.0f} s)", flush=True)
    print(f"ci: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
