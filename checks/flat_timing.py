import argparse
import re
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from common import CORNERS, ROOT, Miss, add_level_inputs, clock_tree_built, level_inputs, liberty, run, session

MODES = ("func", "shift")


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
            text = session(arguments["session"], ROOT / "checks" / "flat_timing.tcl", {
                "LIBERTY_FILES": " ".join(liberty(CORNERS[corner])),
                "LANE_NETLIST": inputs["tie_lane"][0],
                "TOP_NETLIST": inputs["tie_top"][0],
                "LANE_SPEF": inputs["tie_lane"][1][corner],
                "TOP_SPEF": inputs["tie_top"][1][corner],
                "SDC": arguments["sdc"].format(mode=mode),
                "CLOCK_TREE": int(tree),
                "MODE": mode,
            }, work / f"{mode}_{corner}.log")
            found = dict(re.findall(r"^flat: (setup|hold) (-?[\d.]+|INF|-INF)$", text, re.M))
            ports = {(side, kind): value for side, kind, value in
                     re.findall(r"^flat: port (from|to) (setup|hold) (-?[\d.]+|INF)$", text, re.M)}
            if set(found) != {"setup", "hold"} or len(ports) != 4:
                raise Miss(f"{mode} {corner}: no slack in {work / f'{mode}_{corner}.log'}")
            slack = {kind: float(value) for kind, value in found.items()}
            for kind in ("setup", "hold"):
                slack[f"port {kind}"] = min(float(ports[side, kind]) for side in ("from", "to"))
            return job, slack

        jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
        with ThreadPoolExecutor(max_workers=max(1, arguments["jobs"])) as pool:
            results = dict(pool.map(one, jobs))

        misses = []
        print(f"{'mode':6} {'corner':8} {'setup ps':>10} {'hold ps':>10} {'port setup':>11} {'port hold':>10}")
        for mode, corner in jobs:
            slack = results[(mode, corner)]
            print(f"{mode:6} {corner:8} {slack['setup']:10.1f} {slack['hold']:10.1f} "
                  f"{slack['port setup']:11.1f} {slack['port hold']:10.1f}")
            for kind in ("setup", "hold"):
                if slack[kind] < 0:
                    misses.append(f"{kind} slack {slack[kind]:.1f} ps in {mode} at {corner}, "
                                  f"paths in {work / f'{mode}_{corner}.log'}")
        print("note: setup and hold are judged between registers and macros; port paths are printed only, "
              "since their budgets count from the mean clock arrival of both levels here and of one level "
              "in each level's sign-off, which judges them")
        return misses

    run("flat timing", body)


if __name__ == "__main__":
    main()
