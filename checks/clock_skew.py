import argparse
import re
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from common import CORNERS, LEVELS, ROOT, Miss, add_level_inputs, clock_tree_built, level_inputs, liberty, run, session

# insertion and skew limits in ps, adc_clk within each lane's domain, core_clk over both levels
LIMITS = {"adc_clk": (350.0, 80.0), "core_clk": (600.0, 100.0)}
SKEW_CORNERS = ("slow", "fast")


def domain_of(clock):
    if clock == "core_clk":
        return "core_clk"
    if re.match(r"^adc_clk\d$", clock):
        return "adc_clk"
    return None


def main():
    parser = argparse.ArgumentParser()
    add_level_inputs(parser)
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "tie_top_func.sdc"))
    arguments = vars(parser.parse_args())

    def body():
        work = Path(arguments["work"]) / "clock_skew"
        inputs, estimated = level_inputs(arguments, work)
        bare = [level for level in LEVELS if not clock_tree_built(inputs[level][0])]
        if bare:
            raise Miss(f"no clock tree built in {' and '.join(bare)}")
        if estimated:
            print("note: placed netlists with parasitics estimated from placement, not extracted")

        def one(corner):
            log = work / f"{corner}.log"
            text = session(arguments["session"], ROOT / "checks" / "clock_skew.tcl", {
                "LIBERTY_FILES": " ".join(liberty(CORNERS[corner])),
                "LANE_NETLIST": inputs["tie_lane"][0],
                "TOP_NETLIST": inputs["tie_top"][0],
                "LANE_SPEF": inputs["tie_lane"][1][corner],
                "TOP_SPEF": inputs["tie_top"][1][corner],
                "SDC": arguments["sdc"],
            }, log)
            if not re.search(r"^skew: \d+ sinks$", text, re.M):
                raise Miss(f"{corner}: the session did not finish, see {log}")
            latencies = defaultdict(dict)
            for clock, pin, latency in re.findall(r"^sink (\S+) (\S+) (-?[\d.]+)$", text, re.M):
                latencies[clock][pin] = float(latency)
            return corner, latencies

        with ThreadPoolExecutor(max_workers=max(1, min(arguments["jobs"], len(SKEW_CORNERS)))) as pool:
            results = dict(pool.map(one, SKEW_CORNERS))

        misses = []
        print(f"{'corner':7} {'clock':9} {'sinks':>6} {'earliest':>9} {'insertion':>10} {'skew':>7}")
        for corner in SKEW_CORNERS:
            latencies = results[corner]
            for domain in LIMITS:
                if not any(domain_of(clock) == domain for clock in latencies):
                    misses.append(f"{corner}: no sink of {domain}")
            for clock in sorted(latencies):
                domain = domain_of(clock)
                if domain is None:
                    continue
                values = latencies[clock].values()
                insertion = max(values)
                skew = insertion - min(values)
                print(f"{corner:7} {clock:9} {len(values):6} {min(values):9.1f} {insertion:10.1f} {skew:7.1f}")
                insertion_limit, skew_limit = LIMITS[domain]
                if insertion > insertion_limit:
                    latest = max(latencies[clock], key=latencies[clock].get)
                    misses.append(f"{corner}: {clock} insertion {insertion:.1f} ps over {insertion_limit:.0f}, at {latest}")
                if skew > skew_limit:
                    misses.append(f"{corner}: {clock} skew {skew:.1f} ps over {skew_limit:.0f}")
        return misses

    run("clock skew", body)


if __name__ == "__main__":
    main()
