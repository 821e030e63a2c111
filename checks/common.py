import os
import re
import shlex
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEVELS = ("tie_lane", "tie_top")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Miss(Exception):
    pass


def run(name, body):
    """Runs one check: body returns a list of misses. A crash, a missing input or an
    unparsed report counts as a miss, so that a check that can't run fails."""
    try:
        misses = body()
    except Miss as error:
        misses = [str(error)]
    except Exception:
        traceback.print_exc()
        misses = [f"{name} stopped with an error"]
    for miss in misses:
        print(f"{name}: MISS {miss}")
    print(f"{name}: {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


def pending_keys():
    """The keys of signoff/pending, the list of open items, each at the head of its row."""
    path = ROOT / "signoff" / "pending"
    if not path.is_file():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip()}


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Miss(f"{what} {path} is missing")
    # absolute, since a simulator reads the paths of a file list from that list's folder
    return path.absolute()


def session(command, script, variables, log):
    """Runs a Tcl script in a layout or timing session and returns its output. The command
    comes from the make include, which names the tool."""
    if not command:
        raise Miss("no session command given")
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update({key: str(value) for key, value in variables.items()})
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(command) + [str(script)], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    if status != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise Miss(f"session {Path(script).name} ended with status {status}, see {log}\n{tail}")
    return text


def liberty(corner, thresholds=("RVT", "LVT", "SLVT")):
    """The kit's Liberty of one corner (SS, TT or FF) for every threshold voltage, and the
    register files' typical views."""
    directory = PLATFORM / "lib" / "NLDM"
    dates = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}
    files = []
    for threshold in thresholds:
        for group, date in dates.items():
            stem = f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_{date}.lib"
            for candidate in (directory / stem, directory / (stem + ".gz")):
                if candidate.is_file():
                    files.append(candidate)
                    break
            else:
                raise Miss(f"no Liberty {stem}")
    files += [directory / "fakeregfile_128x64.lib", directory / "fakeregfile_64x64.lib"]
    return [str(need(path, "Liberty")) for path in files]


def lef_files(with_lane=True):
    directory = PLATFORM / "lef"
    files = [directory / "asap7_tech_1x_201209.lef"]
    files += [directory / f"asap7sc7p5t_28_{threshold}_1x_220121a.lef" for threshold in ("R", "L", "SL")]
    files += [directory / "fakeregfile_128x64.lef", directory / "fakeregfile_64x64.lef"]
    if with_lane:
        files.append(ROOT / "build" / "tie_lane" / "tie_lane.lef")
    return [str(need(path, "LEF")) for path in files]


def lef_sizes(paths):
    """Width, height and class of every LEF macro, in um."""
    sizes = {}
    for path in paths:
        name = None
        macro_class = ""
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macro_class = ""
            elif name and words[0] == "CLASS":
                macro_class = words[1]
                if name in sizes:
                    sizes[name] = sizes[name][:2] + (macro_class,)
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]), macro_class)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not sizes:
        raise Miss("no macro sizes read from the LEF files")
    return sizes


class Def:
    """The parts of a DEF that the checks read: units, outline, rows, components, pins and
    the connections of every net."""

    def __init__(self, path, nets=False):
        self.path = need(path, "DEF")
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        section = None
        statement = []
        with open(self.path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    elif words[0] in ("COMPONENTS", "PINS") or (words[0] == "NETS" and nets):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                self._take(section, statement)
                statement = []
        if self.units is None or self.die is None:
            raise Miss(f"{self.path}: no UNITS or DIEAREA")
        if not self.components:
            raise Miss(f"{self.path}: no COMPONENTS read")

    def _take(self, section, words):
        if words[0] != "-":
            raise Miss(f"{self.path}: unparsed {section} statement {' '.join(words[:6])}")
        if section == "COMPONENTS":
            self.components[words[1]] = words[2]
        elif section == "PINS":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
            net = words[words.index("NET") + 1] if "NET" in words else words[1]
            self.pins[words[1]] = (direction, net)
        elif section == "NETS":
            connections = []
            position = 2
            while position < len(words) and words[position] == "(":
                connections.append((words[position + 1], words[position + 2]))
                position += 4
            self.nets[words[1]] = connections

    def um(self, value):
        return value / self.units

    def core(self):
        """The rows' bounding box in um; a row is ROW name site x y orient DO n BY 1 STEP sx 0."""
        if not self.rows:
            raise Miss(f"{self.path}: no ROW statements")
        # rows are one site high, so the height comes from the pitch between them
        starts = sorted({int(words[4]) for words in self.rows})
        if len(starts) < 2:
            raise Miss(f"{self.path}: a single row")
        height = min(upper - lower for lower, upper in zip(starts, starts[1:]))
        low_x = min(int(words[3]) for words in self.rows)
        high_x = max(int(words[3]) + int(words[7]) * int(words[11]) for words in self.rows)
        return self.um(low_x), self.um(starts[0]), self.um(high_x), self.um(starts[-1] + height)


def stage_note(path):
    """A note when the input is not a routed, final layout."""
    name = Path(path).name
    if name.startswith("final") or "signoff" in str(path):
        return ""
    return f"note: {name} is a placed layout, before the clock tree, hold repair and routing"


def prepare(level, layout, work, command, estimate=True):
    """A netlist with every port, and estimated parasitics, from a level's DEF. The layout's
    own exported netlist leaves the scan outputs out, for the equivalence check."""
    layout = need(layout, "DEF")
    work = Path(work)
    netlist = work / f"{level}.v"
    parasitics = work / f"{level}.estimated.spef"
    wanted = [netlist, parasitics] if estimate else [netlist]
    if all(path.is_file() and path.stat().st_mtime > layout.stat().st_mtime for path in wanted):
        return netlist, parasitics
    session(command, ROOT / "checks" / "prepare_level.tcl", {
        "LEF_FILES": " ".join(lef_files(level == "tie_top")),
        "LIBERTY_FILES": " ".join(liberty("SS")),
        "DEF_FILE": layout,
        "NETLIST_OUTPUT": netlist,
        "SPEF_OUTPUT": parasitics if estimate else "",
    }, work / f"prepare_{level}.log")
    return netlist, parasitics


def clock_tree_built(netlist):
    """The tree builder names its buffers clkbuf_* and its dummy loads clkload*."""
    with open(need(netlist, "netlist"), errors="replace") as handle:
        return any(re.search(r"\s\\?clk(buf|load)_?\d", line) for line in handle)


CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def add_level_inputs(parser):
    for level in LEVELS:
        parser.add_argument(f"--{level}-def", default=str(ROOT / "build" / level / "3_place.def"),
                            help="placed or final layout")
        parser.add_argument(f"--{level}-netlist", default="",
                            help="final netlist; the DEF gives one otherwise")
        parser.add_argument(f"--{level}-spef", default="",
                            help="extracted parasitics, {corner} standing for SS, TT or FF")
    parser.add_argument("--session", default="", help="command that runs a Tcl script in a timing session")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", default=str(ROOT / "build" / "checks"))


def level_inputs(arguments, work):
    """{level: (netlist, {corner: spef})} and whether the parasitics are estimates."""
    inputs = {}
    estimated = False
    for level in LEVELS:
        netlist = arguments[f"{level}_netlist"]
        spef = arguments[f"{level}_spef"]
        if bool(netlist) != bool(spef):
            raise Miss(f"{level}: a final netlist and its parasitics come together")
        if netlist:
            inputs[level] = (need(netlist, "netlist"),
                             {corner: need(spef.format(corner=CORNERS[corner]), "parasitics") for corner in CORNERS})
        else:
            netlist, parasitics = prepare(level, arguments[f"{level}_def"], work, arguments["session"])
            inputs[level] = (netlist, {corner: parasitics for corner in CORNERS})
            estimated = True
    return inputs, estimated
