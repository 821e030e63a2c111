import argparse
import math
import random
import re
import shlex
import subprocess
from pathlib import Path

from common import LEVELS, PLATFORM, ROOT, Miss, need, prepare, run, stage_note

CHAINS = 4
MARGIN = 200
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
OVERRIDDEN = re.compile(r"^(SDF[HL]x\d|DLLx\d|DHLx\d|ICGx\w+?)_ASAP7_75t_R$")
TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[(){},.=:\[\]]|\d+")


class Module:
    """One module of a gate-level netlist: ports with directions and widths, instances with
    their pin connections bit by bit, and assignments."""

    def __init__(self, name, body):
        self.name = name
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.alias = {}
        for statement in body.split(";"):
            tokens = [token.replace(" ", "").lstrip("\\") if token.startswith("\\") else re.sub(r"\s+", "", token)
                      for token in TOKEN.findall(statement)]
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "inout", "wire"):
                width = 1
                names = tokens[1:]
                if names and names[0] == "[":
                    width = abs(int(names[1]) - int(names[3])) + 1
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    self.width[name] = width
                    if keyword != "wire":
                        self.direction[name] = keyword
            elif keyword == "assign":
                self.alias[tokens[1]] = tokens[3]
            elif len(tokens) > 2 and tokens[2] == "(":
                self.instances[tokens[1]] = (keyword, self._pins(tokens[3:-1]))
            elif keyword not in ("endmodule",):
                raise Miss(f"{name}: unparsed statement {' '.join(tokens[:8])}")

    def _pins(self, tokens):
        pins = {}
        position = 0
        while position < len(tokens):
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise Miss(f"{self.name}: unparsed connection {' '.join(tokens[position:position + 6])}")
            pin = tokens[position + 1]
            depth = 1
            end = position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            pins[pin] = [token for token in tokens[position + 3:end - 1] if token not in "{},"]
            position = end
        return pins

    def bits(self, nets):
        """A connection as single bits, most significant first."""
        expanded = []
        for net in nets:
            if "[" not in net and self.width.get(net, 1) > 1:
                expanded += [f"{net}[{index}]" for index in reversed(range(self.width[net]))]
            else:
                expanded.append(net)
        return expanded


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", need(path, "netlist").read_text(errors="replace"))
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        modules[match.group(1)] = Module(match.group(1), match.group(3))
    if not modules:
        raise Miss(f"{path}: no module read")
    return modules


def port_bits(module, name):
    width = module.width[name]
    return [name] if width == 1 and name in module.direction else [f"{name}[{index}]" for index in range(width)]


def trace_chains(module, blocks):
    """Each chain from its scan_out bit back to a scan_in bit: the elements in shift order,
    each (kind, name, edge), and the inversions of inverters on the way."""
    drivers = {}
    for instance, (master, pins) in module.instances.items():
        block = blocks.get(master)
        for pin, nets in pins.items():
            if block:
                bits = block.bits([pin])
                if block.direction.get(pin) != "output":
                    continue
                for bit, net in zip(bits, module.bits(nets)):
                    drivers[net] = (instance, bit)
            elif pin in OUTPUT_PINS and nets:
                drivers[nets[0]] = (instance, pin)

    def pin_net(instance, pin):
        master, pins = module.instances[instance]
        if "[" in pin:
            name, index = re.match(r"(\w+)\[(\d+)\]", pin).groups()
            bits = blocks[master].bits([name])
            return module.bits(pins[name])[bits.index(pin)]
        return pins[pin][0]

    chains = {}
    for chain in range(CHAINS):
        elements = []
        inversions = 0
        net = f"scan_out[{chain}]"
        for _ in range(1_000_000):
            if module.direction.get(re.sub(r"\[\d+\]$", "", net)) == "input":
                break
            if net in module.alias:
                net = module.alias[net]
                continue
            if net not in drivers:
                raise Miss(f"{module.name} chain {chain}: net {net} has no driver")
            instance, pin = drivers[net]
            master = module.instances[instance][0]
            if master in blocks:
                inner = blocks[master].chains[int(re.match(r"scan_out\[(\d+)\]", pin).group(1))]
                elements += [(kind, f"{instance}/{name}", edge) for kind, name, edge in reversed(inner["elements"])]
                inversions += inner["inversions"]
                net = pin_net(instance, inner["start"])
            elif re.match(r"^(BUF|HB)", master):
                net = pin_net(instance, "A")
            elif master.startswith("INV"):
                inversions += 1
                net = pin_net(instance, "A")
            elif master.startswith("SDF"):
                elements.append(("flop", instance, "rise" if master.startswith("SDFH") else "fall"))
                net = pin_net(instance, "SI")
            elif re.match(r"^D[LH]Lx", master):
                elements.append(("latch", instance, "low" if master.startswith("DLL") else "high"))
                net = pin_net(instance, "D")
            else:
                raise Miss(f"{module.name} chain {chain}: passes through {instance} ({master})")
        else:
            raise Miss(f"{module.name} chain {chain}: a loop")
        if not re.match(r"^scan_in\[\d+\]$", net):
            raise Miss(f"{module.name} chain {chain}: starts at {net}, not a scan_in bit")
        chains[chain] = {"elements": list(reversed(elements)), "inversions": inversions, "start": net}
    return chains


def expected_delay(elements):
    """Cycles from a bit put on scan_in, a fifth of a period after the rising edge, to the
    sample of scan_out taken four fifths of a period after a rising edge."""
    time = 0.2
    for kind, _, edge in elements:
        if kind == "flop" and edge == "rise":
            time = math.floor(time) + 1.0
        elif kind == "flop":
            time = math.floor(time - 0.5) + 1.5
        elif edge == "low" and time - math.floor(time) < 0.5:
            time = math.floor(time) + 0.5
        elif edge == "high" and time - math.floor(time) >= 0.5:
            time = math.floor(time) + 1.0
    return math.floor(time)


def cell_library(work):
    """The kit's cell models with scan cells and clock gates of this folder in their place,
    for each threshold voltage. The kit's files are read at run time and copied nowhere
    else."""
    source = PLATFORM / "verilog" / "stdcell"
    files = sorted(source.glob("asap7sc7p5t_*.v"))
    if not files:
        raise Miss(f"no cell models in {source}")
    own = (ROOT / "checks" / "scan_cells.v").read_text()
    outputs = []
    for threshold in ("R", "L", "SL"):
        parts = []
        for path in files:
            text = path.read_text(errors="replace")
            text = re.sub(r"\bmodule\s+(\w+)\b.*?\bendmodule\b",
                          lambda match: "" if OVERRIDDEN.match(match.group(1)) else match.group(0), text, flags=re.S)
            if threshold != "R":
                text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
            parts.append(text)
        parts.append(own)
        output = work / f"cells_{threshold}.v"
        output.write_text("\n".join(parts).replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}"))
        outputs.append(output)
    empty = source / "empty.v"
    return outputs + ([empty] if empty.is_file() else [])


def bench(module, cycles, pattern_file):
    """A bench for the level: every clock input on scan_clk at the lane, scan_clk alone at the
    top (its multiplexers select it), test_mode and scan_en high, resets released."""
    lines = ["`timescale 1ns/1ps", "module scan_bench;", "  reg scan_clk = 0;",
             f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];", f"  reg [{CHAINS - 1}:0] scan_in = 0;",
             f"  wire [{CHAINS - 1}:0] scan_out;", "  integer cycle;", ""]
    connections = []
    for port, direction in sorted(module.direction.items()):
        width = module.width[port]
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in ("scan_clk",) or (module.name == "tie_lane" and port in ("core_clk", "adc_clk")):
            connections.append(f".{port}(scan_clk)")
        elif port in ("test_mode", "scan_en") or "rst_n" in port:
            connections.append(f".{port}({width}'b{'1' * width})")
        else:
            connections.append(f".{port}({width}'b0)")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", "", "  always #5 scan_clk = ~scan_clk;", "",
              "  initial begin",
              f"    $readmemb(\"{pattern_file}\", pattern);",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(posedge scan_clk);",
              "      #2 scan_in = pattern[cycle];",
              "      #6 $display(\"SCAN %0d %b\", cycle, scan_out);",
              "    end",
              "    $finish;",
              "  end",
              "endmodule", ""]
    return "\n".join(lines)


def simulate(level, module, chains, netlists, work, command):
    delays = {chain: expected_delay(chains[chain]["elements"]) for chain in chains}
    cycles = max(delays.values()) + MARGIN
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    pattern_file = work / "pattern.txt"
    pattern_file.write_text("".join("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n"
                                    for bits in pattern))
    bench_file = work / "scan_bench.sv"
    bench_file.write_text(bench(module, cycles, pattern_file))
    models = [ROOT / "models" / "fakeregfile_128x64.sv", ROOT / "models" / "fakeregfile_64x64.sv"]
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in cell_library(work) + models + netlists + [bench_file]) + "\n")
    log = work / "simulation.log"
    arguments = [part.format(files=file_list, top="scan_bench") for part in shlex.split(command)]
    with open(log, "w") as output:
        status = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT, cwd=work).returncode
    text = log.read_text(errors="replace")
    if status != 0:
        raise Miss(f"{level}: the simulation ended with status {status}, see {log}")
    samples = {}
    for cycle, bits in re.findall(r"^SCAN (\d+) ([01xzXZ]+)$", text, re.M):
        samples[int(cycle)] = bits.lower().zfill(CHAINS)[::-1]
    if len(samples) != cycles:
        raise Miss(f"{level}: {len(samples)} of {cycles} samples in {log}")

    misses = []
    for chain, data in chains.items():
        flops = sum(1 for kind, _, _ in data["elements"] if kind == "flop")
        latches = len(data["elements"]) - flops
        polarity = (flops + data["inversions"]) % 2
        delay = delays[chain]
        wrong = 0
        unknown = 0
        first = None
        for cycle in range(cycles - delay):
            seen = samples[cycle + delay][chain]
            if seen not in "01":
                unknown += 1
            elif int(seen) != pattern[cycle][chain] ^ polarity:
                wrong += 1
            else:
                continue
            first = cycle + delay if first is None else first
        start = int(re.search(r"\[(\d+)\]", data["start"]).group(1))
        print(f"{level}: chain {chain} from scan_in[{start}], {flops} flip-flops, {latches} lockup latches, "
              f"{'inverting' if polarity else 'not inverting'}, {cycles - delay} bits out after {delay} cycles, "
              f"{wrong} wrong, {unknown} unknown")
        if start != chain:
            misses.append(f"{level}: chain {chain} starts at scan_in[{start}]")
        if wrong or unknown:
            misses.append(f"{level}: chain {chain} gave {wrong} wrong and {unknown} unknown bits, the first in cycle {first}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    for level in LEVELS:
        parser.add_argument(f"--{level}-def", default=str(ROOT / "build" / level / "3_place.def"),
                            help="layout whose netlist is written with every port")
        parser.add_argument(f"--{level}-netlist", default="", help="a netlist in place of the DEF's")
        parser.add_argument(f"--{level}-spef", default="", help="not read: shift has no timing")
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--session", default="", help="command that runs a Tcl script in a layout session")
    parser.add_argument("--simulate", default="",
                        help="simulator command, {files} standing for the file list and {top} for the bench")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_shift"))
    arguments = vars(parser.parse_args())

    def body():
        if not arguments["simulate"]:
            raise Miss("no simulator command given")
        work = Path(arguments["work"]).resolve()
        work.mkdir(parents=True, exist_ok=True)
        netlists = {}
        for level in LEVELS:
            if arguments[f"{level}_netlist"]:
                netlists[level] = need(arguments[f"{level}_netlist"], "netlist")
            else:
                note = stage_note(arguments[f"{level}_def"])
                if note:
                    print(f"{level}: {note}")
                netlists[level] = prepare(level, arguments[f"{level}_def"], work, arguments["session"], estimate=False)[0]
        lane = read_netlist(netlists["tie_lane"])["tie_lane"]
        lane.chains = trace_chains(lane, {})
        misses = []
        for level in arguments["levels"].split(","):
            if level == "tie_lane":
                module, blocks, files = lane, {}, [netlists["tie_lane"]]
            elif level == "tie_top":
                module = read_netlist(netlists["tie_top"])["tie_top"]
                blocks, files = {"tie_lane": lane}, [netlists["tie_lane"], netlists["tie_top"]]
            else:
                raise Miss(f"no level {level}")
            chains = trace_chains(module, blocks)
            level_work = work / level
            level_work.mkdir(parents=True, exist_ok=True)
            misses += simulate(level, module, chains, files, level_work, arguments["simulate"])
        return misses

    run("scan shift", body)


if __name__ == "__main__":
    main()
