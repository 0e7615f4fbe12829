# Run by hand from the project root to prove that the tile's surviving gated-pair mutant changes nothing at the top (doc/verification.rst).
import argparse
import copy
import json
import re
import subprocess
import sys
from pathlib import Path

# Sign-off's tile mutant is sign_b stuck at 0 in 'sign_a & sign_b' of gated_pair in lane 0. The
# control makes the same change in gated_one, which changes the sum of a gated add.
MUTANT = "iex_tile_lane.sv:320.24-320.39"
CONTROL = "iex_tile_lane.sv:319.26-319.41"

# Blocks cut at their ports. Their outputs are free inputs that both copies share, and their
# inputs are compared like the flops. Equal inputs make the real blocks answer alike, so a proof
# with the cuts holds for the whole design. Cutting the AHB-Lite slave leaves every flop on clk,
# and its outputs may then change at any clk edge, whatever the hclk period.
CUT = ["iex_regfile", "fakeregfile_64x64", "iex_tile_shift", "iex_width_tags", "iex_ahb_slave"]

RTL = json.load(open("designs/iex_cluster.json"))["files"]

PREPARE = """read_verilog -sv -lib <<EOT
module ICGx1_ASAP7_75t_R(output GCLK, input CLK, input ENA, input SE);
endmodule
EOT
read_slang --top iex_cluster --single-unit --compat vcs --ignore-timing --ignore-assertions {cuts} -Irtl {files}
hierarchy -top iex_cluster
proc
opt_clean
stat
write_json {out}
"""

PROVE = """read_json {json}
expose -evert {cuts}
miter -equiv -flatten -make_assert gold mutant miter
hierarchy -top miter
stat
sat -verify -prove-asserts -tempinduct -set-init-zero -seq 1 -maxsteps {steps} -timeout {timeout} miter
"""


def binary(value, width=32):
    return format(value, "0%db" % width)


# GOLD AND MUTANT
# Each step of the proof is one clk edge. A flop behind a clock gate becomes a flop on clk that
# is enabled by ENA or SE.
def build(module, mutate):
    module = copy.deepcopy(module)
    cells = module["cells"]
    nets = module["netnames"]
    names = {}
    for name, net in nets.items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(name)
    last = [max(b for net in nets.values() for b in net["bits"] if isinstance(b, int))]

    def new_bit():
        last[0] += 1
        return last[0]

    def gate(kind, a, b):
        y = new_bit()
        cells["$proof$%d" % y] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "B_SIGNED": binary(0),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a], "B": [b], "Y": [y]}}
        return y

    mutated = []
    if mutate:
        for cell in cells.values():
            source = cell.get("attributes", {}).get("src", "")
            if cell["type"] != "$and" or not source.endswith(mutate):
                continue
            a = [n for n in names[cell["connections"]["A"][0]]
                 if re.fullmatch(r"u_tile[0-7]\.g_lane\[0\]\.u_lane\.sign_a", n)]
            if a:
                assert a[0].replace("sign_a", "sign_b") in names[cell["connections"]["B"][0]]
                cell["connections"]["B"] = ["0"]
                mutated.append(a[0].split(".")[0])
        if not mutated:
            sys.exit("no cell found for the mutant")

    clk = module["ports"]["clk"]["bits"][0]
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == "ICGx1_ASAP7_75t_R":
            pins = cell["connections"]
            assert pins["CLK"][0] == clk
            gates[pins["GCLK"][0]] = (pins["ENA"][0], pins["SE"][0])
            del cells[name]

    flops = {"clk": 0, "gated": 0}
    for name, cell in list(cells.items()):
        kind = cell["type"]
        if kind != "$dff":
            assert not re.search(r"ff|latch|mem", kind) or kind in CUT, (name, kind)
            continue
        pins = cell["connections"]
        assert int(cell["parameters"]["CLK_POLARITY"], 2) == 1
        if pins["CLK"][0] == clk:
            flops["clk"] += 1
            continue
        ena, se = gates[pins["CLK"][0]]
        pins["CLK"] = [clk]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = binary(1)
        cell["port_directions"]["EN"] = "input"
        pins["EN"] = [gate("$or", ena, se)]
        flops["gated"] += 1

    # FLOPS AS OUTPUTS
    # The pair registers of lane 0 are left out, since the mutant changes them by design.
    compared = 0
    for name, cell in cells.items():
        if cell["type"] not in ("$dff", "$dffe"):
            continue
        if re.fullmatch(r"\$driver\$u_tile[0-7]\.g_lane\[0\]\.u_lane\.pair_ex2", name):
            continue
        module["ports"]["q." + name.replace("$driver$", "").lstrip("$")] = {
            "direction": "output", "bits": list(cell["connections"]["Q"])}
        compared += 1
    return module, flops, compared, mutated


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/proof_gated_pair")
    parser.add_argument("--control", action="store_true", help="the same change in gated_one, which must fail")
    parser.add_argument("--maxsteps", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one SAT problem")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # READ THE RTL AS SIGN-OFF'S MUTANTS CHECK DOES
    script = out / "prepare.ys"
    script.write_text(PREPARE.format(cuts=" ".join("--blackboxed-module " + m for m in CUT),
                                     files=" ".join(RTL), out=out / "rtl.json"))
    if run(["yosys", "-s", str(script)], out / "prepare.log"):
        sys.exit("FAIL proof: yosys could not read the RTL, see %s" % (out / "prepare.log"))

    design = json.load(open(out / "rtl.json"))
    top = design["modules"].pop("iex_cluster")
    gold, flops, compared, _ = build(top, None)
    mutant, _, _, mutated = build(top, CONTROL if args.control else MUTANT)
    design["modules"]["gold"] = gold
    design["modules"]["mutant"] = mutant
    json.dump(design, open(out / "proof.json", "w"))
    print("flops on clk %(clk)d, behind clock gates %(gated)d" % flops)
    print("%d flops compared, mutant in %s" % (compared, " ".join(mutated)))

    # MITER AND INDUCTION
    script = out / "prove.ys"
    cuts = " ".join("%s/t:%s" % (side, m) for side in ("gold", "mutant") for m in CUT)
    script.write_text(PROVE.format(json=out / "proof.json", cuts=cuts, steps=args.maxsteps, timeout=args.timeout))
    code = run(["yosys", "-s", str(script)], out / "prove.log")
    log = (out / "prove.log").read_text()
    steps = re.findall(r"Trying induction with length (\d+)", log)
    what = "control mutant (gated_one)" if args.control else "mutant (gated_pair)"
    if code == 0 and "SUCCESS!" in log:
        print("PASS proof: %s equals the design at every flop and output, induction length %s" % (what, steps[-1]))
        return 0
    found = re.search(r"model found for base case", log) or re.search(r"Assert .* failed", log)
    reason = "a difference from a start of zeros, see %s" % (out / "prove.log") if found else \
        "no proof within %d steps or the time limit, see %s" % (args.maxsteps, out / "prove.log")
    print("FAIL proof: %s, %s" % (what, reason))
    return 1


if __name__ == "__main__":
    sys.exit(main())
