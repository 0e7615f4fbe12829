#!/usr/bin/env python3
import os
import subprocess
import sys
import threading
import time

BUILD = "build"
MAKE = ["make", f"NUM_THREADS={os.environ.get('NUM_THREADS', '4')}"]

# STEPS
# Two streams run side by side: the sign-off function checks, and the flow steps, which run in
# order because each needs the one before it. Mutants joined CI with the first passing bench,
# coverage with the crossing buses.
FUNCTION_STEPS = [
    ("sign-off lock, design and bench: tile",
     ["signoff", "run", "signoff/iex_tile.toml", "--only", "lock,design,bench", "--out", f"{BUILD}/ci/so_tile"]),
    ("sign-off lock, design, bench, mutants and coverage: cluster",
     ["signoff", "run", "signoff/iex_cluster.toml", "--only", "lock,design,bench,mutants,coverage", "--out", f"{BUILD}/ci/so_cluster"]),
    ("reference model tests",
     [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "model"]),
    ("counter wrap run, built apart from sign-off",
     MAKE + ["bench-counter-wrap"]),
    ("power-up runs, built apart from sign-off",
     MAKE + ["bench-power-up"]),
]
FLOW_STEPS = [
    ("generated hop budgets against the tile's constraints",
     MAKE + ["signoff-hops-check"]),
    ("tile flow through global placement",
     MAKE + ["tile-global"]),
    ("tile constraints, placement and supply",
     MAKE + ["tile-gate"]),
    ("tile floorplan and scan targets",
     MAKE + ["tile-floorplan-check"]),
    ("checks fail on bad inputs",
     MAKE + ["checks-fail"]),
    ("sign-off early: tile placement",
     ["signoff", "run", "signoff/iex_tile.toml", "--early", f"{BUILD}/iex_tile/4_1_global.odb", "--out", f"{BUILD}/ci/early_tile"]),
    ("cluster synthesis",
     MAKE + [f"{BUILD}/iex_cluster/1_synth.v"]),
    ("row-end and position straps against the flat netlist",
     MAKE + ["cluster-row-ends"]),
    ("sign-off early: cluster netlist",
     ["signoff", "run", "signoff/iex_cluster.toml", "--early", f"{BUILD}/iex_cluster/1_synth.v", "--out", f"{BUILD}/ci/early_cluster"]),
]


def run_stream(steps, log, results):
    for name, command in steps:
        log.write(f"=== {name}: {' '.join(command)}\n")
        log.flush()
        start = time.monotonic()
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"{error}\n")
            code = 127
        seconds = time.monotonic() - start
        verdict = "PASS" if code == 0 else f"FAIL (exit {code})"
        log.write(f"=== {verdict} {name} ({seconds:.0f} s)\n")
        log.flush()
        results.append((name, code, seconds))


def main():
    os.makedirs(f"{BUILD}/ci", exist_ok=True)
    streams = [("function", FUNCTION_STEPS), ("flow", FLOW_STEPS)]
    results = {name: [] for name, _ in streams}
    logs = {name: open(f"{BUILD}/ci/{name}.log", "w") for name, _ in streams}
    threads = [threading.Thread(target=run_stream, args=(steps, logs[name], results[name])) for name, steps in streams]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # REPORT
    passed = 0
    failed = 0
    for name, _ in streams:
        logs[name].close()
        print(f"##### {name} stream", flush=True)
        with open(f"{BUILD}/ci/{name}.log") as log:
            sys.stdout.write(log.read())
        for step, code, seconds in results[name]:
            if code == 0:
                passed += 1
            else:
                failed += 1
    print(f"ci: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
