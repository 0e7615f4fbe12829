#!/usr/bin/env python3
"""Bad input for the flat timing check: a copy of a SPEF file with its first nets left out.

The copy keeps the header and name map and drops the first COUNT *D_NET sections, so that
their drivers carry no parasitics in the flat design. Usage: checks_spef_drop.py IN OUT COUNT
"""
import sys

source, target, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
dropped = 0
skipping = False
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("*D_NET"):
            skipping = dropped < count
            if skipping:
                dropped += 1
        if not skipping:
            out.write(line)
        if line.startswith("*END"):
            skipping = False
if dropped < count:
    sys.exit(f"{source}: only {dropped} nets, not {count}")
print(f"{target}: {dropped} nets left out")
