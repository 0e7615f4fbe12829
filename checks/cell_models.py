#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The kit ships Verilog for RVT alone. LVT and SLVT cells have the same function, so their
# models are the RVT modules under the other names. The UDPs are repeated in every kit file
# and are written once.
FLAVOURS = ("R", "L", "SL")
BLOCK = re.compile(r"^(primitive|module)\b.*?^end\1\b", re.S | re.M)


# Physical cells that a written netlist may hold and the kit gives no model for.
PHYSICAL = re.compile(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s", re.M)


def write_models(output, kit_files, netlists=()):
    primitives = {}
    modules = []
    for name in kit_files:
        text = Path(name).read_text()
        for match in BLOCK.finditer(text):
            block = match.group(0)
            header = block.split("(", 1)[0].split()
            if match.group(1) == "primitive":
                primitives.setdefault(header[1], block)
            elif header[1].endswith("_ASAP7_75t_R"):
                modules.append(block)
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += primitives.values()
    for flavour in FLAVOURS:
        lines += [block.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for block in modules]
    known = {block.split("(", 1)[0].split()[1].replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
             for block in modules for flavour in FLAVOURS}
    physical = set()
    for netlist in netlists:
        physical |= set(PHYSICAL.findall(Path(netlist).read_text()))
    for cell in sorted(physical - known):
        lines.append(f"module {cell} ();\nendmodule")
    lines.append("`endcelldefine")
    Path(output).write_text("\n\n".join(lines) + "\n")
