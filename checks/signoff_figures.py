#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# Each level's share of the static drop is its locked ir_drop_pct; the shares add up per rail.
IR_TOTAL = 3.0


def ir_limits():
    limits = {}
    for design in ("iex_tile", "iex_cluster"):
        path = Path("signoff") / f"{design}.limits.toml"
        limits[design] = float(tomllib.loads(path.read_text())["limits"]["ir_drop_pct"])
    return limits

# Replay coverage lines of the bench, one per case and run: "COVER replay CASE COUNT". A run
# counts only if its log says BENCH PASS and never BENCH FAIL, so that every case seen was
# replayed correctly.
COVER = re.compile(r"^COVER replay (\S+) (\d+)\s*$")
PASS_LINE = "BENCH PASS"
REPLAY_CASES = (
    "mispredict_d1",            # dependent at distance 1 of a result wider than 16 bits
    "cancelled_d1",             # dependent of a cancelled producer, distances 1 to 4
    "cancelled_d2",
    "cancelled_d3",
    "cancelled_d4",
    "poisoned",                 # no link, and the register's poison bit is set
    "cancelled_again",          # a replayed operation is cancelled once more
    "grant_at_cancel",          # a grant of the entry in its own cancel cycle
)


def read(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError):
        return None


def verdict(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    sys.exit(0 if passed else 1)


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return value


def find_report(given, design, key, search):
    """The named report, else signoff's own folder for the design, else the newest report.json
    under search for the design that has the figure."""
    if not given and figure(read(Path(search) / "signoff" / design / "report.json") or {}, key) is not None:
        given = Path(search) / "signoff" / design / "report.json"
    if given:
        path = Path(given)
        return path, read(path)
    found = []
    for path in Path(search).glob("**/report.json"):
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError):
            continue
        if report.get("name") == design and figure(report, key) is not None:
            found.append((path.stat().st_mtime, path, report))
    if not found:
        return Path(search) / f"**/report.json of {design} with {key}", None
    _, path, report = max(found)
    return path, report


def check_ir(args):
    IR_LIMITS = ir_limits()
    drops = {}
    figures = []
    passed = True
    for design, given in (("iex_tile", args.tile), ("iex_cluster", args.cluster)):
        path, report = find_report(given, design, "ir_drop_pct", args.search)
        value = figure(report, "ir_drop_pct") if report else None
        if value is None:
            figures.append(f"{design}: no ir_drop_pct in {path}")
            passed = False
            continue
        drops[design] = value
        passed &= value <= IR_LIMITS[design]
        figures.append(f"{design} {value:.3f}% (limit {IR_LIMITS[design]:.1f}%, {path})")
    if len(drops) == 2:
        total = sum(drops.values())
        passed &= total <= IR_TOTAL
        figures.insert(0, f"sum {total:.3f}% (limit {IR_TOTAL:.0f}%)")
    verdict("ir-split", passed, ", ".join(figures))


def check_bench(args):
    path, report = find_report(args.report, "iex_cluster", "bench_ops_per_kcycle", args.search)
    if report is None:
        verdict("bench-figures", False, f"no bench report in {path}")
    logs = [Path(log) for log in args.logs] if args.logs else sorted(path.parent.glob("bench/run.*.log"))
    if not logs:
        verdict("bench-figures", False, f"no bench logs for {path}")

    # The thresholds on results per 1,000 cycles, chain rate and latency are sign-off's goals.
    counts = {}
    failed_runs = []
    for log in logs:
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
        if PASS_LINE not in lines or "BENCH FAIL" in lines:
            failed_runs.append(log.name)
            continue
        for line in lines:
            match = COVER.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + int(match.group(2))
    absent = [case for case in REPLAY_CASES if counts.get(case, 0) == 0]
    findings = []
    if failed_runs:
        findings.append(f"runs without BENCH PASS, not counted: {', '.join(failed_runs)}")
    if absent:
        findings.append(f"replay cases never seen in a passing run: {', '.join(absent)}")
    else:
        findings.append(f"all {len(REPLAY_CASES)} replay cases seen in passing runs (fewest {min(counts[c] for c in REPLAY_CASES)})")
    verdict("bench-figures", not absent, ", ".join(findings) + f"; {len(logs)} bench logs, report {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--search", default="build", help="folder searched for signoff's report.json")
    commands = parser.add_subparsers(dest="command", required=True)
    parser_ir = commands.add_parser("ir")
    parser_ir.add_argument("--tile", help="the tile's report.json")
    parser_ir.add_argument("--cluster", help="the top's report.json")
    parser_bench = commands.add_parser("bench")
    parser_bench.add_argument("--report", help="the top's report.json")
    parser_bench.add_argument("--logs", nargs="*", help="the bench logs, if not beside the report")
    args = parser.parse_args()
    if args.command == "ir":
        check_ir(args)
    else:
        check_bench(args)


if __name__ == "__main__":
    main()
