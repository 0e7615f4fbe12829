#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
from scan_shift import Netlist, stages, trace  # noqa: E402

# A copy of the tile's netlist with one link of chain 1 broken at its middle flop: either its
# scan input is tied low (the chain is cut), or its scan enable is (it captures data instead).
parser = argparse.ArgumentParser()
parser.add_argument("--link", choices=("input", "enable"), required=True)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

netlist = Netlist(args.netlist, "iex_tile")
_, _, _, path = trace(netlist, "w_scan[1]", "e_scan[1]", stages())
flops = [name for name in path if netlist.instances[name][0].startswith("SDFH")]
victim = flops[len(flops) // 2]

text = Path(args.netlist).read_text()
written = victim if re.fullmatch(r"\w+", victim) else "\\" + victim
start = re.search(rf"\s{re.escape(written)}\s+\(", text).start()
end = text.index(";", start)
pin = "SI" if args.link == "input" else "SE"
statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"checks_scan_break: {victim} has no single {pin} connection")
Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(text[:start] + statement + text[end:])
print(f"{args.output}: {pin} of {victim}, flop {len(flops) // 2} of {len(flops)} on chain 1, tied low")
