import argparse
import json
import re
from pathlib import Path

from common import ROOT, Miss, need, run
from idle_power import simulate
from scan_shift import cell_library

BENCH = "tests/standby/tie_standby_tb.sv"
TOP = "tie_standby_tb"
FAILED = re.compile(r"^(ERROR|BENCH FAIL).*$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design file, from the project's root")
    parser.add_argument("--tie_lane-netlist", dest="lane", required=True)
    parser.add_argument("--tie_top-netlist", dest="top", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, {files} standing for the file list and {top} for the bench")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks"))
    arguments = parser.parse_args()

    def body():
        work = Path(arguments.work).resolve() / "standby_netlist"
        work.mkdir(parents=True, exist_ok=True)
        design = json.loads((ROOT / arguments.design).read_text())
        bench = design["bench"]

        # the release's testbench modules without its top, and the standby bench
        modules = [need(ROOT / path, "bench") for path in bench["files"] if not path.endswith("/tie_tb.sv")]
        includes = [f"-I{ROOT / folder}" for folder in bench.get("inc", [])]
        models = [need(ROOT / "models" / f"{name}.sv", "model") for name in ("fakeregfile_128x64", "fakeregfile_64x64")]
        files = cell_library(work) + [need(ROOT / "rtl" / "common" / "tie_pkg.sv", "package")] + models \
            + [need(arguments.lane, "netlist"), need(arguments.top, "netlist")] + modules + [need(ROOT / BENCH, "bench")]
        text = simulate(arguments.simulate, files, TOP, includes, work, "standby")
        failed = FAILED.search(text)
        if failed:
            return [f"the bench reports {failed.group(0)}"]
        last = [line for line in text.splitlines() if line.startswith("BENCH ")]
        if not last or last[-1].strip() != "BENCH PASS":
            return [f"the bench did not end with BENCH PASS, see {work / 'standby.log'}"]
        print(f"standby bench on {arguments.top} and {arguments.lane}: BENCH PASS")
        return []

    run("standby bench on the netlists", body)


if __name__ == "__main__":
    main()
