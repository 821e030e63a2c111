import argparse
import json
import re
import shlex
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from common import CORNERS, ROOT, Miss, add_level_inputs, clock_tree_built, level_inputs, liberty, need, run, session
from scan_shift import cell_library

LIMIT_PCT = 15.0
SCOPE = "power_bench.bench.dut"
FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$", re.M)
BENCH_ERROR = re.compile(r"^(ERROR|BENCH FAIL).*$", re.M)
WINDOW_END = re.compile(r"^POWER WINDOW END ([\d.]+)$", re.M)
GROUPS = re.compile(r"^(Sequential|Combinational|Clock|Macro)\s+\S+\s+\S+\s+\S+\s+(\S+)", re.M)
ANNOTATION = re.compile(r"^(saif|unannotated)\s+(\d+)$", re.M)
PHASES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
MODULE = re.compile(r"^module\s+(\w+)\b(.*?)^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s(){},]+)\s*\)")
ENTRY = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\).*)\)$")


def simulate(command, files, top, plusargs, work, name, activity=""):
    file_list = work / f"{name}.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    arguments = [part.format(files=file_list, top=top) for part in shlex.split(command)]
    arguments += shlex.split(activity) + plusargs
    log = work / f"{name}.log"
    with open(log, "w") as output:
        status = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    text = log.read_text(errors="replace")
    if status != 0:
        raise Miss(f"the {name} run ended with status {status}, see {log}")
    return text


def figures(text, keys, name):
    found = {key: float(value) for key, value in FIGURE.findall(text)}
    missing = [key for key in keys if key not in found]
    if missing:
        raise Miss(f"the {name} run printed no {', '.join(missing)}")
    return found


def cells_of(path):
    """{module: [(cell, instance, [(pin, net)])]} of a netlist, nets with their escapes left off."""
    modules = {}
    text = need(path, "netlist").read_text(errors="replace")
    for module in MODULE.finditer(text):
        cells = []
        for kind, instance, connections in INSTANCE.findall(module.group(2)):
            pins = [(pin, net.strip().lstrip("\\")) for pin, net in PIN.findall(connections)]
            cells.append((kind, instance.strip().lstrip("\\"), pins))
        modules[module.group(1)] = cells
    if not modules:
        raise Miss(f"no module read from {path}")
    return modules


def saif_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_escape(name):
    return re.sub(r"(\W)", r"\\\1", name)


def pin_activity(source, target, modules):
    """The simulator's activity file with an entry for every pin of every library cell, taken
    from the pin's net. The simulator records the nets of the netlists' modules and the pins
    of plain modules, but not the pins of library cells, and the power analysis matches
    activity by pin."""
    scope = SCOPE.replace(".", "/")
    scopes = {scope: "tie_top"}
    for kind, instance, _ in modules["tie_top"]:
        if kind in modules:
            scopes[f"{scope}/{instance}"] = kind

    stack = []
    frames = []
    in_nets = False
    added = 0
    with open(need(source, "activity"), errors="replace") as reader, open(target, "w") as writer:
        for line in reader:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(saif_name(text[len("(INSTANCE "):].strip()))
                if frames:
                    frames[-1]["children"].add(stack[-1])
                frames.append({"nets": {}, "children": set()})
            elif text == "(NET" and frames:
                in_nets = True
            elif text == ")" and in_nets:
                in_nets = False
            elif text == ")" and frames:
                module = scopes.get("/".join(stack))
                if module:
                    nets = frames[-1]["nets"]
                    for kind, instance, pins in modules[module]:
                        if kind in modules or instance in frames[-1]["children"]:
                            continue
                        entries = [f"({saif_escape(pin)} {nets[net]})\n" for pin, net in pins if net in nets]
                        if entries:
                            writer.write(f"(INSTANCE {saif_escape(instance)}\n(NET\n{''.join(entries)})\n)\n")
                            added += 1
                stack.pop()
                frames.pop()
            elif in_nets:
                entry = ENTRY.match(text)
                if not entry:
                    raise Miss(f"{source}: unparsed line {text[:80]}")
                frames[-1]["nets"][saif_name(entry.group(1))] = entry.group(2)
            elif frames:
                raise Miss(f"{source}: unparsed line {text[:80]}")
            writer.write(line)
    if stack or added == 0:
        raise Miss(f"{source}: no cell pins added, or an instance left open")
    return added


def saif_duration_ns(path):
    with open(need(path, "activity"), errors="replace") as handle:
        head = handle.read(4096)
    scale = re.search(r"\(TIMESCALE (\d+) (s|ms|us|ns|ps|fs)\)", head)
    duration = re.search(r"\(DURATION (\d+)\)", head)
    if not scale or not duration:
        raise Miss(f"{path}: no TIMESCALE or DURATION")
    unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit


def part_power(path):
    """Total power in W of the cells of one instance report."""
    try:
        rows = json.loads(need(path, "power report").read_text())
        return sum(float(row["total"]) for row in rows), len(rows)
    except (ValueError, KeyError, TypeError) as error:
        raise Miss(f"unparsed power report {path}: {error}")


def power(arguments, inputs, saif, work, name):
    reports = work / f"power_{name}"
    reports.mkdir(exist_ok=True)
    for old in reports.glob("*.json"):
        old.unlink()
    text = session(arguments["session"], ROOT / "checks" / "power.tcl", {
        "LIBERTY_FILES": " ".join(liberty(CORNERS[arguments["corner"]])),
        "LANE_NETLIST": inputs["tie_lane"][0],
        "TOP_NETLIST": inputs["tie_top"][0],
        "LANE_SPEF": inputs["tie_lane"][1][arguments["corner"]],
        "TOP_SPEF": inputs["tie_top"][1][arguments["corner"]],
        "SDC": ROOT / "constraints" / "tie_top_func.sdc",
        "CLOCK_TREE": int(all(clock_tree_built(netlist) for netlist, _ in inputs.values())),
        "SCOPE": SCOPE.replace(".", "/"),
        "ACTIVITY": saif,
        "REPORTS": reports,
    }, work / f"power_{name}.log")

    # nearly every pin annotated from the activity file, or the analysis would guess the rest
    pins = dict(ANNOTATION.findall(text))
    if set(pins) != {"saif", "unannotated"}:
        raise Miss(f"unparsed activity annotation in power_{name}.log")
    annotated = int(pins["saif"]) / (int(pins["saif"]) + int(pins["unannotated"]))
    if annotated < 0.99:
        raise Miss(f"{name}: only {100 * annotated:.1f}% of pins annotated from {saif}")

    groups = dict(GROUPS.findall(text))
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro"}:
        raise Miss(f"unparsed power report in power_{name}.log")
    result = {"whole": sum(float(groups[group]) for group in ("Sequential", "Combinational", "Clock"))}
    for path in sorted(reports.glob("u_lane*.json")):
        result[path.stem], count = part_power(path)
        if count == 0:
            raise Miss(f"no cells in {path}")
    result["top"], _ = part_power(reports / "top.json")
    if len(result) != 10:
        raise Miss(f"{name}: {len(result) - 2} lane reports in {reports}, not 8")

    # the parts must add up to the whole
    parts = sum(value for key, value in result.items() if key != "whole")
    if abs(parts - result["whole"]) > 1e-3 * result["whole"]:
        raise Miss(f"{name}: lanes and top cells give {parts * 1e3:.3f} mW, the groups {result['whole'] * 1e3:.3f} mW")
    return result


def main():
    parser = argparse.ArgumentParser()
    add_level_inputs(parser)
    parser.add_argument("--simulate", default="",
                        help="simulator command, {files} standing for the file list and {top} for the bench")
    parser.add_argument("--activity", default="",
                        help="simulator options that record the activity of scope {scope} from {start_ps} "
                             "to the end of the run into {file}")
    parser.add_argument("--margin-ns", type=float, default=20.0,
                        help="time left out at each end of the bench's windows")
    parser.add_argument("--corner", default="typical", choices=sorted(CORNERS))
    parser.add_argument("--design", default="design.json",
                        help="design file, from the project's root, whose RTL and bench give the windows and activity")
    arguments = vars(parser.parse_args())

    def body():
        if not arguments["simulate"] or not arguments["activity"]:
            raise Miss("no simulator command or activity options given")
        work = Path(arguments["work"]).resolve() / "idle_power"
        work.mkdir(parents=True, exist_ok=True)
        inputs, estimated = level_inputs(arguments, work)
        if estimated:
            print("note: placed netlists with parasitics estimated from placement, not extracted")
        design = json.loads((ROOT / arguments["design"]).read_text())
        bench = design["bench"]
        includes = [f"-I{ROOT / folder}" for folder in bench.get("inc", [])]
        bench_files = [need(ROOT / path, "bench") for path in bench["files"]]
        models = [need(ROOT / "models" / f"{name}.sv", "model") for name in ("fakeregfile_128x64", "fakeregfile_64x64")]

        # the bench's windows from the workload on the RTL, which takes seconds
        timescale = work / "timescale.v"
        timescale.write_text("`timescale 1ns/1ps\n")
        rtl = [timescale] + sorted((ROOT / "tb" / "cells").glob("*.sv")) + [need(ROOT / path, "RTL") for path in design["files"]]
        text = simulate(arguments["simulate"], rtl + models + bench_files, bench["top"], includes + ["+test=workload"], work, "windows")
        phases = figures(text, PHASES, "windows")
        margin = arguments["margin_ns"]
        windows = {"load": (phases["load_start_ns"] + margin, phases["load_end_ns"] - margin),
                   "idle": (phases["idle_start_ns"] + margin, phases["idle_end_ns"] - margin),
                   "live": (phases["idle_start_ns"] + margin, phases["idle_end_ns"] - margin)}
        live_from = phases["idle_start_ns"] + 1.0
        for name, (start, end) in windows.items():
            if end - start < 1000.0:
                raise Miss(f"the {name} window {start:.1f} to {end:.1f} ns is under 1 us")

        # one netlist run a window, side by side, each ended at its window's end
        netlist = cell_library(work) + [need(ROOT / "rtl" / "common" / "tie_pkg.sv", "package")] + models \
            + [inputs["tie_lane"][0], inputs["tie_top"][0]] + bench_files + [ROOT / "checks" / "power_dump.sv"]

        def window_run(name):
            start, end = windows[name]
            saif = work / f"{name}.saif"
            saif.unlink(missing_ok=True)
            activity = arguments["activity"].format(file=saif, scope=SCOPE, start_ps=round(start * 1e3))
            live = [f"+live_from_ns={live_from}"] if name == "live" else []
            text = simulate(arguments["simulate"], netlist, "power_bench", includes + ["+test=workload", f"+stop_ns={end}"] + live,
                            work, name, activity)
            error = BENCH_ERROR.search(text)
            if error:
                raise Miss(f"the {name} run reports {error.group(0)}")
            stop = WINDOW_END.search(text)
            if not stop or abs(float(stop.group(1)) - end) > 0.05:
                raise Miss(f"the {name} run did not reach {end:.1f} ns")
            if abs(saif_duration_ns(saif) - (end - start)) > 0.01:
                raise Miss(f"{saif} lasts {saif_duration_ns(saif):.3f} ns, not the {end - start:.3f} ns of its window")
            return text, saif

        with ThreadPoolExecutor(3) as pool:
            runs = dict(zip(windows, pool.map(window_run, windows)))

        # the netlist must be in the same phases as the RTL over both windows; the runs are
        # alike up to the load run's end, so the idle run's figures serve both
        seen = figures(runs["idle"][0], PHASES[:3], "idle")
        idle_length = phases["idle_end_ns"] - phases["idle_start_ns"]
        if not (seen["load_start_ns"] <= windows["load"][0] and windows["load"][1] <= seen["load_end_ns"]
                and seen["idle_start_ns"] <= windows["idle"][0] and windows["idle"][1] <= seen["idle_start_ns"] + idle_length):
            raise Miss(f"the netlist's phases ({', '.join(f'{key} {seen[key]}' for key in PHASES[:3])}) do not hold the windows")

        modules = {**cells_of(inputs["tie_lane"][0]), **cells_of(inputs["tie_top"][0])}
        activity = {}
        for name in windows:
            activity[name] = work / f"{name}_pins.saif"
            pin_activity(runs[name][1], activity[name], modules)
        with ThreadPoolExecutor(min(3, max(1, arguments["jobs"]))) as pool:
            results = dict(zip(windows, pool.map(lambda name: power(arguments, inputs, activity[name], work, name), windows)))
        load = results["load"]
        print(f"standard-cell power at {arguments['corner']} over windows of the workload on the netlists: "
              + ", ".join(f"{label} {start:.1f} to {end:.1f} ns ({(end - start) / 1e3:.2f} us)"
                          for label, (start, end) in zip(("full load", "disarmed"), windows.values())))
        misses = []
        for name, title in (("idle", "disarmed, buses as the bench leaves them"), ("live", "disarmed, live buses at 1 Gb/s")):
            idle = results[name]

            def share(key):
                return 100.0 * idle[key] / load[key]

            lanes = sorted(key for key in load if key.startswith("u_lane"))
            worst = max(lanes, key=share)
            print(title)
            print(f"{'level':<24}{'full load mW':>14}{'idle mW':>10}{'idle share':>12}")
            rows = [(f"lane ({worst}, highest)", worst), ("top own cells", "top"), ("whole design", "whole")]
            for label, key in rows:
                print(f"{label:<24}{load[key] * 1e3:>14.3f}{idle[key] * 1e3:>10.3f}{share(key):>11.1f}%")
            print("lane idle shares: " + ", ".join(f"{lane} {share(lane):.1f}%" for lane in lanes))
            over = [f"{lane} {share(lane):.1f}%" for lane in lanes if share(lane) > LIMIT_PCT]
            misses += [f"{title}: lane idle power over {LIMIT_PCT:.0f}% of full load in {', '.join(over)}"] if over else []
            misses += [f"{title}: {label} idle power is {share(key):.1f}% of full load"
                       for label, key in rows[1:] if share(key) > LIMIT_PCT]
        return misses

    run("idle power", body)


if __name__ == "__main__":
    main()
