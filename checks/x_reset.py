#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from cell_models import write_models

BENCH = "checks/x_reset_tb.sv"
PAYLOAD_MODEL = "ip/fakeregfile_64x64.v"


def design_files(name, replace):
    files = json.loads(Path(f"designs/{name}.json").read_text())["files"]
    swapped = {Path(path).name: path for path in replace}
    return [swapped.get(Path(path).name, path) for path in files if not path.endswith("_ports.v")]


def simulate(label, files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    image = folder / f"{label}.vvp"
    log = folder / f"{label}.log"
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        return False, f"{label}: missing {', '.join(missing)}"
    compile_run = subprocess.run(["iverilog", "-g2012", "-s", "x_reset_tb", "-o", str(image), *files],
                                 capture_output=True, text=True)
    errors = [line for line in compile_run.stderr.splitlines() if "sorry:" not in line]
    if compile_run.returncode:
        log.write_text(compile_run.stderr)
        return False, f"{label}: iverilog failed, {errors[:1]}"
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=1800)
    log.write_text(run.stdout + run.stderr)
    summary = [line for line in run.stdout.splitlines() if re.match(r"\d+ control samples", line)]
    first_error = next((line for line in run.stdout.splitlines() if line.startswith("ERROR")), "")
    passed = "X-RESET PASS" in run.stdout and "X-RESET FAIL" not in run.stdout
    text = summary[0] if summary else "no summary"
    return passed, f"{label}: {text}" + ("" if passed else f"; {first_error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--kit-verilog", required=True, type=Path, help="the kit's stdcell Verilog folder")
    parser.add_argument("--netlist", help="the top's synthesized netlist, with the tiles as RTL")
    parser.add_argument("--replace", nargs="*", default=[], help="RTL files that take the place of those of the same name")
    args = parser.parse_args()

    # RTL, with the kit's clock gate read in place
    sequential = args.kit_verilog / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
    files = design_files("iex_cluster", args.replace) + [PAYLOAD_MODEL, str(sequential), BENCH]
    results = [simulate("rtl", files, args.build)]

    # NETLIST OF THE TOP
    if args.netlist:
        models = args.build / "cell_models.v"
        if Path(args.netlist).is_file():
            kit = sorted(args.kit_verilog.glob("asap7sc7p5t_*_RVT_TT_*.v"))
            write_models(models, kit, [args.netlist])
        files = design_files("iex_tile", args.replace) + [args.netlist, PAYLOAD_MODEL, str(models), BENCH]
        results.append(simulate("netlist", files, args.build))

    passed = all(ok for ok, _ in results)
    print(f"{'PASS' if passed else 'FAIL'} x-reset: " + " | ".join(text for _, text in results))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
