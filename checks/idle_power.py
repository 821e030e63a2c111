import argparse
import json
import re
import shlex
import subprocess
from collections import defaultdict
from pathlib import Path

from common import CORNERS, ROOT, Miss, add_level_inputs, clock_tree_built, level_inputs, liberty, need, run, session
from scan_shift import cell_library

LIMIT_PCT = 15.0
FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$", re.M)


def simulate(command, files, plusargs, work, name):
    file_list = work / f"{name}.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    arguments = [part.format(files=file_list, top="power_bench") for part in shlex.split(command)] + plusargs
    log = work / f"{name}.log"
    with open(log, "w") as output:
        status = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    text = log.read_text(errors="replace")
    if status != 0:
        raise Miss(f"the {name} run ended with status {status}, see {log}")
    figures = {key: float(value) for key, value in FIGURE.findall(text)}
    missing = {"load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"} - set(figures)
    if missing:
        raise Miss(f"the {name} run printed no {', '.join(sorted(missing))}, see {log}")
    return figures


def vcd_to_saif(vcd, windows, scope, outputs):
    """Time at 0 and 1 and toggles of every bit under scope in each window (start, end in
    ps), written as one SAIF file a window."""
    names = defaultdict(list)
    stack = []
    scale = None
    with open(need(vcd, "value change dump"), errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = line if "$end" in line else line + next(handle)
                number, unit = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text).groups()
                scale = int(number) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[unit]
            elif words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
                path = "/".join(stack)
                if not (path + "/").startswith(scope + "/"):
                    continue
                low = 0
                if len(words) > 6 and words[5].startswith("["):
                    bounds = [int(value) for value in re.findall(r"\d+", words[5])]
                    low = min(bounds)
                    high = max(bounds)
                    bits = [f"{name}[{index}]" for index in range(high, low - 1, -1)]
                else:
                    bits = [name] if width == 1 else [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
                names[code].append((path, bits))
            elif words[0] == "$enddefinitions":
                break
        if scale is None or not names:
            raise Miss(f"{vcd}: no timescale or no signal under {scope}")

        state = {}
        counts = [defaultdict(lambda: [0.0, 0.0, 0.0, 0]) for _ in windows]
        time = 0.0

        def account(key, value, until):
            since, old = state.get(key, (0.0, "x"))
            for window, (start, end) in enumerate(windows):
                low = max(since, start)
                high = min(until, end)
                if high > low:
                    counts[window][key][{"0": 0, "1": 1}.get(old, 2)] += high - low
            state[key] = (until, value)

        def change(code, value):
            for path, bits in names.get(code, ()):
                value_bits = value.rjust(len(bits), "0" if value[0] in "01" else value[0])[-len(bits):]
                for bit, level in zip(bits, value_bits):
                    key = (path, bit)
                    old = state.get(key, (0.0, "x"))[1]
                    account(key, level, time)
                    if old in "01" and level in "01" and old != level:
                        for window, (start, end) in enumerate(windows):
                            if start <= time < end:
                                counts[window][key][3] += 1

        for line in handle:
            if line[0] == "#":
                time = int(line[1:]) * scale
            elif line[0] in "01xzXZ":
                change(line[1:].strip(), line[0].lower())
            elif line[0] in "bB":
                value, code = line[1:].split()
                change(code, value.lower())
            elif line[0] in "rR":
                raise Miss(f"{vcd}: real values are not read")
    for key, (_, value) in list(state.items()):
        account(key, value, max(end for _, end in windows))

    for window, output in enumerate(outputs):
        start, end = windows[window]
        tree = {}
        for (path, bit), (zero, one, unknown, toggles) in counts[window].items():
            node = tree
            for part in path.split("/"):
                node = node.setdefault(part, {})
            node.setdefault("", []).append((bit, zero, one, unknown, toggles))
        lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
                 "(TIMESCALE 1 ps)", f"(DURATION {int(end - start)})"]

        def escape(name):
            return re.sub(r"([^\w])", r"\\\1", name)

        def emit(name, node, depth):
            lines.append(" " * depth + f"(INSTANCE {escape(name)}")
            if node.get(""):
                lines.append(" " * depth + " (NET")
                for bit, zero, one, unknown, toggles in node[""]:
                    lines.append(" " * depth + f"  ({escape(bit)} (T0 {int(zero)}) (T1 {int(one)}) (TX {int(unknown)}) (TC {toggles}) (IG 0))")
                lines.append(" " * depth + " )")
            for child, subtree in node.items():
                if child:
                    emit(child, subtree, depth + 1)
            lines.append(" " * depth + ")")

        for name, node in tree.items():
            emit(name, node, 0)
        lines.append(")")
        Path(output).write_text("\n".join(lines) + "\n")


def cell_power(text):
    """Standard-cell power in W from report_power: the sequential, combinational and clock
    groups, macros left out."""
    rows = dict(re.findall(r"^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M))
    if set(rows) != {"Sequential", "Combinational", "Clock"}:
        raise Miss("unparsed power report")
    return sum(float(value) for value in rows.values())


def main():
    parser = argparse.ArgumentParser()
    add_level_inputs(parser)
    parser.add_argument("--simulate", default="",
                        help="simulator command, {files} standing for the file list and {top} for the bench")
    parser.add_argument("--dump-ns", type=float, default=2000.0, help="length of each window dumped")
    parser.add_argument("--corner", default="typical", choices=sorted(CORNERS))
    arguments = vars(parser.parse_args())

    def body():
        if not arguments["simulate"]:
            raise Miss("no simulator command given")
        work = Path(arguments["work"]).resolve() / "idle_power"
        work.mkdir(parents=True, exist_ok=True)
        inputs, estimated = level_inputs(arguments, work)
        if estimated:
            print("note: placed netlists with parasitics estimated from placement, not extracted")
        design = json.loads((ROOT / "design.json").read_text())
        bench = design["bench"]
        includes = [f"-I{ROOT / folder}" for folder in bench.get("inc", [])]
        bench_files = [ROOT / path for path in bench["files"]]
        models = [ROOT / "models" / "fakeregfile_128x64.sv", ROOT / "models" / "fakeregfile_64x64.sv"]

        # windows from a first workload run on the netlists, then a second that dumps them
        length = arguments["dump_ns"]
        vcd = work / "workload.vcd"
        netlist = cell_library(work) + [ROOT / "rtl" / "common" / "tie_pkg.sv"] + models \
            + [inputs["tie_lane"][0], inputs["tie_top"][0]] + bench_files + [ROOT / "checks" / "power_dump.sv"]
        windows = simulate(arguments["simulate"], netlist, includes + ["+test=workload"], work, "windows")
        figures = simulate(arguments["simulate"], netlist, includes + [
            "+test=workload", f"+load_start_ns={windows['load_start_ns']}", f"+idle_start_ns={windows['idle_start_ns']}",
            f"+dump_ns={length}", f"+dump_file={vcd}"], work, "netlist")
        for key in ("load_start_ns", "idle_start_ns"):
            if abs(figures[key] - windows[key]) > 0.5:
                raise Miss(f"{key} moved from {windows[key]} to {figures[key]} between the two runs")
        if windows["load_end_ns"] - windows["load_start_ns"] < length or windows["idle_end_ns"] - windows["idle_start_ns"] < length:
            raise Miss(f"a window is shorter than the {length} ns dumped")
        spans = [(windows["load_start_ns"] * 1e3, (windows["load_start_ns"] + length) * 1e3),
                 (windows["idle_start_ns"] * 1e3, (windows["idle_start_ns"] + length) * 1e3)]
        activity = [work / "load.saif", work / "idle.saif"]
        vcd_to_saif(vcd, spans, "power_bench/bench/dut", activity)

        power = {}
        for name, saif in zip(("load", "idle"), activity):
            text = session(arguments["session"], ROOT / "checks" / "power.tcl", {
                "LIBERTY_FILES": " ".join(liberty(CORNERS[arguments["corner"]])),
                "LANE_NETLIST": inputs["tie_lane"][0],
                "TOP_NETLIST": inputs["tie_top"][0],
                "LANE_SPEF": inputs["tie_lane"][1][arguments["corner"]],
                "TOP_SPEF": inputs["tie_top"][1][arguments["corner"]],
                "SDC": ROOT / "constraints" / "tie_top_func.sdc",
                "CLOCK_TREE": int(all(clock_tree_built(netlist) for netlist, _ in inputs.values())),
                "SCOPE": "power_bench/bench/dut",
                "ACTIVITY": saif,
            }, work / f"power_{name}.log")
            power[name] = cell_power(text)
        share = 100.0 * power["idle"] / power["load"]
        print(f"standard-cell power at {arguments['corner']}: full load {power['load'] * 1e3:.3f} mW, "
              f"idle {power['idle'] * 1e3:.3f} mW, {share:.1f}% (at most {LIMIT_PCT:.0f}%)")
        return [f"idle power is {share:.1f}% of full load"] if share > LIMIT_PCT else []

    run("idle power", body)


if __name__ == "__main__":
    main()
