import argparse
import re
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from common import CORNERS, LEVELS, ROOT, Miss, add_level_inputs, clock_tree_built, level_inputs, liberty, run, session

# insertion and skew limits in ps, adc_clk within each lane's domain, core_clk over both levels
LIMITS = {"adc_clk": (350.0, 80.0), "core_clk": (600.0, 100.0)}
SKEW_CORNERS = ("slow", "fast")
LANES = 8


def domain_of(clock):
    if clock == "core_clk":
        return "core_clk"
    if re.match(r"^adc_clk\d$", clock):
        return "adc_clk"
    return None


def number(value, what):
    try:
        return float(value)
    except ValueError:
        raise Miss(f"{what} has no arrival ({value})")


def main():
    parser = argparse.ArgumentParser()
    add_level_inputs(parser)
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "tie_top_{mode}.sdc"))
    parser.add_argument("--shift-window-ps", type=float, required=True,
                        help="each lane's adc_clk pin may arrive this much before or after its core_clk pin in shift")
    arguments = vars(parser.parse_args())

    def body():
        window = arguments["shift_window_ps"]
        if not window > 0:
            raise Miss(f"a shift window of {window} ps")
        work = Path(arguments["work"]) / "clock_skew"
        inputs, estimated = level_inputs(arguments, work)
        bare = [level for level in LEVELS if not clock_tree_built(inputs[level][0])]
        if bare:
            raise Miss(f"no clock tree built in {' and '.join(bare)}")
        if estimated:
            print("note: placed netlists with parasitics estimated from placement, not extracted")

        def one(job):
            mode, corner = job
            log = work / f"{mode}_{corner}.log"
            text = session(arguments["session"], ROOT / "checks" / "clock_skew.tcl", {
                "LIBERTY_FILES": " ".join(liberty(CORNERS[corner])),
                "LANE_NETLIST": inputs["tie_lane"][0],
                "TOP_NETLIST": inputs["tie_top"][0],
                "LANE_SPEF": inputs["tie_lane"][1][corner],
                "TOP_SPEF": inputs["tie_top"][1][corner],
                "SDC": arguments["sdc"].format(mode=mode),
                "MODE": mode,
            }, log)
            if mode == "shift":
                finished = re.search(r"^skew: (\d+) lanes, falling edge at (-?[\d.]+)$", text, re.M)
                if not finished:
                    raise Miss(f"shift {corner}: the session did not finish, see {log}")
                fall_time = float(finished.group(2))
                arrivals = {}
                for lane, port, edge, early, late in re.findall(r"^pin (\S+) (core_clk|adc_clk) (rise|fall) (\S+) (\S+)$", text, re.M):
                    offset = fall_time if edge == "fall" else 0.0
                    what = f"{lane}/{port} ({edge}) at {CORNERS[corner]}"
                    arrivals[lane, port, edge] = (number(early, what) - offset, number(late, what) - offset)
                return job, arrivals
            if not re.search(r"^skew: \d+ sinks$", text, re.M):
                raise Miss(f"{corner}: the session did not finish, see {log}")
            latencies = defaultdict(dict)
            for clock, pin, latency in re.findall(r"^sink (\S+) (\S+) (-?[\d.]+)$", text, re.M):
                latencies[clock][pin] = float(latency)
            return job, latencies

        jobs = [("func", corner) for corner in SKEW_CORNERS] + [("shift", corner) for corner in CORNERS]
        with ThreadPoolExecutor(max_workers=max(1, arguments["jobs"])) as pool:
            results = dict(pool.map(one, jobs))

        misses = []
        print(f"{'corner':7} {'clock':9} {'sinks':>6} {'earliest':>9} {'insertion':>10} {'skew':>7}")
        for corner in SKEW_CORNERS:
            latencies = results["func", corner]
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

        # shift window, early against early and late against late on both edges
        low, high = -window, window
        print(f"shift: adc_clk pin less core_clk pin, rising edge, late and early arrivals in ps (window {low:+.0f} to {high:+.0f})")
        print(f"{'lane':8}" + "".join(f" {CORNERS[corner] + ' late':>8} {CORNERS[corner] + ' early':>9}" for corner in CORNERS))
        spread = []
        for lane in range(LANES):
            name = f"u_lane{lane}"
            row = f"{name:8}"
            for corner in CORNERS:
                arrivals = results["shift", corner]
                for edge in ("rise", "fall"):
                    if (name, "core_clk", edge) not in arrivals or (name, "adc_clk", edge) not in arrivals:
                        raise Miss(f"{name}: no {edge} arrival of scan_clk at both clock pins at {CORNERS[corner]}")
                    core, adc = arrivals[name, "core_clk", edge], arrivals[name, "adc_clk", edge]
                    for side, index in (("late", 1), ("early", 0)):
                        difference = adc[index] - core[index]
                        spread.append(difference)
                        if edge == "rise":
                            row += f" {difference:8.1f}" if side == "late" else f" {difference:9.1f}"
                        if not low <= difference <= high:
                            misses.append(f"{name} adc_clk pin {difference:+.1f} ps from its core_clk pin in shift at "
                                          f"{CORNERS[corner]} ({edge}, {side}), outside {low:+.0f} to {high:+.0f}")
            print(row)
        if len(spread) != LANES * len(CORNERS) * 4:
            raise Miss("not every lane's window was measured")
        print(f"shift: every edge and side, {min(spread):+.1f} to {max(spread):+.1f} ps")
        return misses

    run("clock skew", body)


if __name__ == "__main__":
    main()
