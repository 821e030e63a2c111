import argparse
import re
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from common import CORNERS, ROOT, Miss, add_level_inputs, clock_tree_built, level_inputs, liberty, run, session

MODES = ("func", "shift")
# misses listed for each mode, corner and kind; the log keeps every one
LISTED = 200


def main():
    parser = argparse.ArgumentParser()
    add_level_inputs(parser)
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "tie_top_{mode}.sdc"))
    arguments = vars(parser.parse_args())

    def body():
        work = Path(arguments["work"]) / "flat_timing"
        inputs, estimated = level_inputs(arguments, work)
        tree = all(clock_tree_built(netlist) for netlist, _ in inputs.values())
        if estimated:
            print("note: placed netlists with parasitics estimated from placement, not extracted")
        if not tree:
            print("note: no clock tree at one level or both, so clocks are ideal")

        def one(job):
            mode, corner = job
            log = work / f"{mode}_{corner}.log"
            text = session(arguments["session"], ROOT / "checks" / "flat_timing.tcl", {
                "LIBERTY_FILES": " ".join(liberty(CORNERS[corner])),
                "LANE_NETLIST": inputs["tie_lane"][0],
                "TOP_NETLIST": inputs["tie_top"][0],
                "LANE_SPEF": inputs["tie_lane"][1][corner],
                "TOP_SPEF": inputs["tie_top"][1][corner],
                "SDC": arguments["sdc"].format(mode=mode),
                "CLOCK_TREE": int(tree),
                "MODE": mode,
            }, log)
            slack = {}
            for scope, kind, value in re.findall(r"^flat: (port )?(setup|hold) (-?[\d.]+|INF)$", text, re.M):
                slack[scope + kind] = float(value)
            counts = {kind: int(value) for kind, value in re.findall(r"^flat: misses (setup|hold) (\d+)$", text, re.M)}
            found = re.search(r"^flat: unconstrained endpoints (\d+)$", text, re.M)
            if len(slack) != 4 or set(counts) != {"setup", "hold"} or not found:
                raise Miss(f"{mode} {corner}: no slack in {log}")
            paths = re.findall(r"^flat: miss (setup|hold) (-?[\d.]+) (\S+) (\S+)$", text, re.M)
            unconstrained = re.findall(r"^flat: unconstrained (\S+)$", text, re.M)
            if len(paths) != sum(counts.values()) or len(unconstrained) != int(found.group(1)):
                raise Miss(f"{mode} {corner}: the listed paths do not add up, see {log}")
            chosen = re.findall(r"^flat: reference (\S+) (\S+) (-?[\d.]+) mean (-?[\d.]+) over (\d+)$", text, re.M)
            arrivals = {(clock, pin): (float(early), float(late)) for clock, pin, early, late in
                        re.findall(r"^flat: arrival (\S+) (\S+) (?:rise|fall) early (-?[\d.]+) late (-?[\d.]+)$", text, re.M)}
            folded = re.search(r"^flat: folded port delays (\d+)$", text, re.M)
            if not folded:
                raise Miss(f"{mode} {corner}: the port delays were not read, see {log}")
            if tree and (not chosen or not int(folded.group(1))):
                raise Miss(f"{mode} {corner}: no port budget was referenced to the top's registers, see {log}")
            references = []
            for clock, register, latency, mean, count in chosen:
                if (clock, register) not in arrivals:
                    raise Miss(f"{mode} {corner}: no arrival taken at the reference {register}, see {log}")
                references.append((clock, register, float(latency), float(mean), count, *arrivals[clock, register]))
            return job, (slack, paths, unconstrained, references, log)

        jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
        with ThreadPoolExecutor(max_workers=max(1, arguments["jobs"])) as pool:
            results = dict(pool.map(one, jobs))

        misses = []
        print(f"{'mode':6} {'corner':7} {'setup ps':>9} {'hold ps':>8} {'port setup':>11} {'port hold':>10} {'misses':>7}")
        for mode, corner in jobs:
            slack, paths, unconstrained, references, log = results[(mode, corner)]
            print(f"{mode:6} {CORNERS[corner]:7} {slack['setup']:9.1f} {slack['hold']:8.1f} "
                  f"{slack['port setup']:11.1f} {slack['port hold']:10.1f} {len(paths) + len(unconstrained):7}")
            for kind in ("setup", "hold"):
                listed = [entry for entry in paths if entry[0] == kind]
                for _, value, start, end in listed[:LISTED]:
                    misses.append(f"{kind} {float(value):.1f} ps in {mode} at {CORNERS[corner]}, {start} to {end}")
                if len(listed) > LISTED:
                    misses.append(f"{len(listed) - LISTED} more {kind} misses in {mode} at {CORNERS[corner]}, listed in {log}")
                if slack[kind] < 0 and not listed:
                    misses.append(f"{kind} slack {slack[kind]:.1f} ps in {mode} at {CORNERS[corner]} with no path listed, see {log}")
            for pin in unconstrained:
                misses.append(f"unconstrained endpoint {pin} in {mode} at {CORNERS[corner]}")

        print("port budgets count from these registers of the top:")
        print(f"{'mode':6} {'corner':7} {'clock':9} {'latency ps':>10} {'mean ps':>8} {'of':>5} {'early ps':>9} {'late ps':>8}  register")
        for mode, corner in jobs:
            for clock, register, latency, mean, count, early, late in results[(mode, corner)][3]:
                print(f"{mode:6} {CORNERS[corner]:7} {clock:9} {latency:10.1f} {mean:8.1f} {count:>5} {early:9.1f} {late:8.1f}  {register}")
        return misses

    run("flat timing", body)


if __name__ == "__main__":
    main()
