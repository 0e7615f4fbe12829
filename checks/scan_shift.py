#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

from cell_models import write_models

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
SHIFT_PERIOD_NS = 10.0                # 100 MHz
EXTRA_BITS = 64                       # bits compared after the first one arrives
CHAIN_PORTS = {"iex_tile": ("w_scan", "e_scan"), "iex_cluster": ("scan_in", "scan_out")}
CLOCK_PORTS = {"iex_tile": {"clk": None}, "iex_cluster": {"clk": None, "hclk": None}}
HELD_HIGH = {"scan_en", "rst_n", "hresetn", "ahb_hready"}

# Output ports of the tile, the one hierarchical cell in the top's netlist.
BLOCKS = {"iex_tile": set()}


class Netlist:
    """One module of a netlist as written by OpenROAD: named connections, one instance a statement."""

    def __init__(self, path, module):
        text = Path(path).read_text()
        match = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path} has no module {module}")
        body = re.sub(r"//[^\n]*", "", match.group(1))
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        alias = {}
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            declaration = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
            if declaration:
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 0
                for name in declaration.group(5).split(","):
                    self.ports[name.strip()] = (declaration.group(1), width)
                continue
            assignment = re.match(r"^assign (\S+(?: \[\d+\])?) = (\S+(?: \[\d+\])?)$", statement)
            if assignment:
                alias[self.net(assignment.group(1))] = self.net(assignment.group(2))
                continue
            instance = re.match(r"^(\w+) (\\\S+|\w+) \((.*)\)$", statement)
            if not instance or instance.group(1) in ("module", "wire"):
                continue
            cell, name, connections = instance.groups()
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
                if value.startswith("{"):
                    bits = [bit for bit in value.strip("{} ").split(",")]
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = self.net(bit)
                elif value:
                    pins[pin] = self.net(value)
            self.instances[self.net(name)] = (cell, pins)

        # An assign joins two nets: the port side is named after its target.
        self.alias = alias
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if pin in OUTPUT_PINS or (cell in BLOCKS and re.sub(r"\[\d+\]$", "", pin) in BLOCKS[cell]):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in alias.items():
            self.loads.setdefault(self.resolve(source), []).append(("assign", target))

    @staticmethod
    def net(expression):
        expression = expression.strip()
        if expression.startswith("\\"):
            return expression[1:].strip()
        return expression.replace(" ", "")

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def trace(netlist, start, finish, stage_of):
    """Follow a chain from a port bit to a port bit. stage_of gives (output pin, flops, latches,
    inverted) for a cell and pin that a chain passes through, else None."""
    net = netlist.resolve(start)
    flops = 0
    latches = 0
    parity = 0
    path = []
    visited = set()
    while True:
        ends = reach(netlist, net, finish, stage_of)
        if len(ends) != 1:
            found = ", ".join(name or "the output port" for name, *_ in ends) or "no scan input"
            raise ValueError(f"{start}: after {flops} flops the net {net} reaches {found}")
        name, output_pin, count, latch, inverted = ends[0]
        parity ^= inverted
        if name is None:
            return flops, latches, parity, path
        if name in visited:
            raise ValueError(f"{start}: the chain loops at {name}")
        visited.add(name)
        flops += count
        latches += latch
        path.append(name)
        net = netlist.instances[name][1].get(output_pin)
        if net is None:
            raise ValueError(f"{start}: {name} has no {output_pin} connection")


def reach(netlist, net, finish, stage_of, depth=0):
    """The next flops, latches or tiles, or the output port, that a net reaches directly or
    through buffers and inverters, each with the inversion on the way. Repair buffers that
    lead only to functional pins drop out."""
    found = []
    for name, pin in netlist.loads.get(net, []):
        if name == "assign":
            if pin == finish:
                found.append((None, None, 0, 0, 0))
            continue
        stage = stage_of(netlist.instances[name][0], pin)
        if stage is None:
            continue
        output_pin, count, latch, inverted = stage
        if count or latch or netlist.instances[name][0] == "iex_tile":
            found.append((name, output_pin, count, latch, inverted))
        elif depth < 16:
            onward = netlist.instances[name][1].get(output_pin)
            for end in reach(netlist, onward, finish, stage_of, depth + 1):
                found.append((*end[:4], end[4] ^ inverted))
    if net == finish:
        found.append((None, None, 0, 0, 0))
    return found


# Cells that a chain passes through: input pin, output pin, flops, latches and inversion.
# SDFH has only QN, so every flop inverts.
CELL_STAGES = {
    r"SDFH\w*_ASAP7_75t_\w+": ("SI", "QN", 1, 0, 1),
    r"DLL\w*_ASAP7_75t_\w+": ("D", "Q", 0, 1, 0),
    r"(BUF|HB\d)\w*_ASAP7_75t_\w+": ("A", "Y", 0, 0, 0),
    r"INV\w*_ASAP7_75t_\w+": ("A", "Y", 0, 0, 1),
}


def stages(tile_chains=()):
    tile = {index: (flops, latches, parity) for index, flops, latches, parity in tile_chains}

    def stage_of(cell, pin):
        if cell == "iex_tile":
            match = re.fullmatch(r"w_scan\[(\d+)\]", pin)
            if match and int(match.group(1)) in tile:
                return (f"e_scan[{match.group(1)}]", *tile[int(match.group(1))])
            return None
        for pattern, (input_pin, output_pin, flops, latches, inverted) in CELL_STAGES.items():
            if pin == input_pin and re.fullmatch(pattern, cell):
                return output_pin, flops, latches, inverted
        return None
    return stage_of


def chains_of(netlist, design, stage_of):
    """The chains that trace from input to output, and what stopped each of the others."""
    scan_in, scan_out = CHAIN_PORTS[design]
    width = netlist.ports[scan_in][1]
    chains = []
    faults = []
    for index in range(width):
        try:
            flops, latches, parity, _ = trace(netlist, f"{scan_in}[{index}]", f"{scan_out}[{index}]", stage_of)
            chains.append((index, flops, latches, parity))
        except ValueError as error:
            faults.append(str(error))
    return chains, faults


def write_bench(path, design, netlist, chains):
    scan_in, scan_out = CHAIN_PORTS[design]
    width = netlist.ports[scan_in][1]
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;"]
    connections = []
    for name, (direction, bits) in sorted(netlist.ports.items()):
        vector = f"[{bits - 1}:0] " if bits else ""
        if direction == "input":
            value = "1'b1" if name in HELD_HIGH else "'0"
            if name in CLOCK_PORTS[design]:
                lines.append(f"  logic {name};")
                lines.append(f"  assign {name} = shift_clock;")
            elif name == scan_in:
                lines.append(f"  logic {vector}{name} = '0;")
            else:
                lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lengths = "".join(f"      {index}: return {flops};\n" for index, flops, _, _ in chains)
    parity_of = {index: parity for index, _, _, parity in chains}
    parities = "".join(str(parity_of.get(index, 0)) for index in reversed(range(width)))
    longest = max(flops for _, flops, _, _ in chains)
    lines[3:3] = [
        "  logic shift_clock = 1'b0;",
        f"  localparam int CHAINS = {width};",
        "  function automatic int length(int chain);",
        "    case (chain)",
        lengths.rstrip("\n"),
        "      default: return 0;",
        "    endcase",
        "  endfunction",
        f"  localparam logic [CHAINS-1:0] PARITY = {width}'b{parities};",
        f"  localparam int CYCLES = {longest + 64};",
    ]
    lines += [
        f"  {design} dut ({', '.join(connections)});",
        "",
        f"  always #({SHIFT_PERIOD_NS / 2}) shift_clock = !shift_clock;",
        "",
        "  // PATTERN",
        "  // Each chain gets its own pseudo-random stream, and bit t of the stream enters in cycle t.",
        "  logic [CYCLES-1:0] pattern [CHAINS];",
        "  int errors = 0;",
        "  int compared = 0;",
        "  initial begin",
        "    logic [31:0] state;",
        "    state = 32'h2545f491;",
        "    for (int c = 0; c < CHAINS; c++)",
        "      for (int t = 0; t < CYCLES; t++) begin",
        "        state = state ^ (state << 13);",
        "        state = state ^ (state >> 17);",
        "        state = state ^ (state << 5);",
        "        pattern[c][t] = state[0];",
        "      end",
        "  end",
        "",
        "  // SHIFT",
        "  // A new bit enters at each falling edge. The outputs are compared a quarter cycle later,",
        "  // after a lockup latch at the end of a chain has opened.",
        "  initial begin",
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      @(negedge shift_clock);",
        f"      for (int c = 0; c < CHAINS; c++) {scan_in}[c] = pattern[c][t];",
        "      @(posedge shift_clock);",
        "    end",
        "  end",
        "",
        "  int cycle = 0;",
        "  always @(negedge shift_clock) begin",
        f"    #({SHIFT_PERIOD_NS / 4});",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      if (length(c) > 0 && cycle >= length(c) && cycle < length(c) + 64) begin",
        "        compared++;",
        f"        if ({scan_out}[c] !== (pattern[c][cycle - length(c)] ^ PARITY[c])) begin",
        "          errors++;",
        "          if (errors <= 10)",
        f"            $display(\"ERROR chain %0d, cycle %0d: out %b, expected bit %0d of the pattern %b\", c, cycle,"
        f" {scan_out}[c], cycle - length(c), pattern[c][cycle - length(c)] ^ PARITY[c]);",
        "        end",
        "      end",
        "    end",
        "    cycle++;",
        "    if (cycle == CYCLES) begin",
        "      $display(\"%0d bits compared, %0d errors\", compared, errors);",
        f"      if (errors == 0 && compared == 64 * {len(chains)})",
        "        $display(\"SCAN PASS\");",
        "      else",
        "        $display(\"SCAN FAIL\");",
        "      $finish;",
        "    end",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--kit-verilog", required=True, type=Path)
    parser.add_argument("--tile", required=True, help="the tile's netlist")
    parser.add_argument("--top", help="the top's netlist, with its chains")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)
    results = []
    passed = True
    tile_chains = []

    for design, netlist_path in (("iex_tile", args.tile), ("iex_cluster", args.top)):
        if netlist_path is None:
            continue
        if not Path(netlist_path).is_file():
            results.append(f"{design}: missing {netlist_path}")
            passed = False
            continue

        # CHAINS FROM THE NETLIST
        # At the top a tile is one stage of each chain, with the tile's own length and parity.
        files = [netlist_path]
        if design == "iex_cluster":
            if not tile_chains:
                results.append(f"{design}: the tile's chains are not known")
                passed = False
                continue
            files += [args.tile, "ip/fakeregfile_64x64.v"]
        try:
            netlist = Netlist(netlist_path, design)
        except ValueError as error:
            results.append(f"{design}: {error}")
            passed = False
            continue
        chains, faults = chains_of(netlist, design, stages(tile_chains))
        if faults:
            results.append(f"{design}: {len(faults)} chains broken, {'; '.join(faults)}")
            passed = False
        if not chains:
            continue
        if design == "iex_tile":
            tile_chains = chains
            BLOCKS["iex_tile"] = {name for name, (direction, _) in netlist.ports.items() if direction == "output"}

        # SHIFT SIMULATION
        folder = args.build / design
        folder.mkdir(parents=True, exist_ok=True)
        bench = folder / "scan_tb.sv"
        models = folder / "cell_models.v"
        write_bench(bench, design, netlist, chains)
        write_models(models, sorted(args.kit_verilog.glob("asap7sc7p5t_*_RVT_TT_*.v")), [f for f in files if f.endswith(".v")])
        image = folder / "scan.vvp"
        log = folder / "scan.log"
        compile_run = subprocess.run(["iverilog", "-g2012", "-s", "scan_tb", "-o", str(image), str(bench), str(models), *files],
                                     capture_output=True, text=True)
        if compile_run.returncode:
            log.write_text(compile_run.stderr)
            results.append(f"{design}: iverilog failed, see {log}")
            passed = False
            continue
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True)
        log.write_text(run.stdout + run.stderr)
        summary = next((line for line in run.stdout.splitlines() if "bits compared" in line), "no summary")
        first_error = next((line for line in run.stdout.splitlines() if line.startswith("ERROR")), "")
        ok = "SCAN PASS" in run.stdout
        passed &= ok
        shape = ", ".join(f"chain {index} {flops} flops {latches} latches" + (" inverting" if parity else "")
                          for index, flops, latches, parity in chains)
        results.append(f"{design}: {shape}; {summary}" + ("" if ok else f"; {first_error}"))

    if not results:
        results.append("no netlist given")
        passed = False
    print(f"{'PASS' if passed else 'FAIL'} scan: " + " | ".join(results))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
