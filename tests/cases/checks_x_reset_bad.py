#!/usr/bin/env python3
import sys
from pathlib import Path

# A copy of the AHB slave whose response flop loses its reset value, so ahb_hresp stays
# unknown after the fabric reset.
source = Path("rtl/iex_ahb_slave.sv").read_text()
target = "      ahb_hresp <= 1'b0;\n"
if target not in source:
    sys.exit("checks_x_reset_bad: the reset of ahb_hresp was not found in rtl/iex_ahb_slave.sv")
output = Path(sys.argv[1])
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(source.replace(target, "", 1))
