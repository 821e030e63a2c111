import argparse
import re
import shutil
from pathlib import Path

# Deliberate test bugs, each planted in a copy of a built or committed file, so that one
# check can be seen to fail on it.


def scan(source, target):
    """The first scan flip-flop's SE moves to scan_in[0], so that it takes its D input on
    about half of the shift cycles."""
    text = Path(source).read_text()
    flop = re.search(r"^\s*- (\S+) SDFH\w+", text, re.M).group(1)
    pin = f"( {flop} SE )"
    if pin not in text:
        raise SystemExit(f"no {pin} in {source}")
    text = text.replace(pin, "", 1)
    text = re.sub(r"(^\s*- scan_in\[0\] \( PIN scan_in\[0\] \))", lambda match: f"{match.group(1)} {pin}", text, count=1, flags=re.M)
    Path(target).write_text(text)


def hold(source, target):
    """Every rebuffer of the repair renamed as a hold buffer."""
    Path(target).write_text(re.sub(r"\brebuffer(\d+)\b", r"hold\1", Path(source).read_text()))


def outline(source, target):
    """A square die."""
    text = Path(source).read_text()
    match = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    low_x, low_y, high_x, high_y = map(int, match.groups())
    side = high_x - low_x
    Path(target).write_text(text.replace(match.group(0), f"DIEAREA ( {low_x} {low_y} ) ( {high_x} {low_y + side} ) ;", 1))


def period(source, target):
    """Scan clock at a twentieth of its period."""
    Path(target).write_text(Path(source).read_text().replace("-period 10000", "-period 500"))


def budget(source, target):
    """The timebase inputs at 1111 ps in place of 450, a core period late."""
    text = Path(source).read_text()
    if "-max 450 $timebase_inputs" not in text:
        raise SystemExit(f"no timebase input budget in {source}")
    Path(target).write_text(text.replace("-max 450 $timebase_inputs", "-max 1111 $timebase_inputs"))


def slew(source, target):
    """A clock-path slew limit."""
    shutil.copy(source, target)
    with open(target, "a") as handle:
        handle.write("set_max_transition 60 -clock_path [all_clocks]\n")


def delay_lane_pin(source, target, lane, port, stages):
    """Delay cells in front of one lane's clock pin in the top's netlist."""
    text = Path(source).read_text()
    match = re.search(rf"tie_lane u_lane{lane} \((.*?)\);", text, re.S)
    pin = re.search(rf"\.{port}\(([^)]+)\)", match.group(1))
    cells = [f" wire fault_clock_{stage};\n HB4xp67_ASAP7_75t_R fault_delay_{stage} (.A({pin.group(1) if stage == 0 else f'fault_clock_{stage - 1}'}), .Y(fault_clock_{stage}));\n"
             for stage in range(stages)]
    instance = match.group(0).replace(pin.group(0), f".{port}(fault_clock_{stages - 1})", 1)
    Path(target).write_text(text.replace(match.group(0), "".join(cells) + instance, 1))


def latency(source, target):
    """Six delay cells in front of lane 3's core_clk pin in the top's netlist."""
    delay_lane_pin(source, target, 3, "core_clk", 6)


def window(source, target):
    """One delay cell in front of lane 0's adc_clk pin in the top's netlist, which moves
    that pin's scan clock out of the lane's shift window."""
    delay_lane_pin(source, target, 0, "adc_clk", 1)


def gates(source, target):
    """Every clock gate of the lane's netlist held open."""
    text, count = re.subn(r"(ICGx\w+\s+\S+\s*\(\.ENA\()[^)]+\)", r"\g<1>1'b1)", Path(source).read_text())
    if count == 0:
        raise SystemExit(f"no clock gate in {source}")
    Path(target).write_text(text)


FAULTS = {"scan": scan, "hold": hold, "outline": outline, "period": period, "budget": budget, "slew": slew, "latency": latency, "window": window, "gates": gates}

if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    Path(arguments.target).parent.mkdir(parents=True, exist_ok=True)
    FAULTS[arguments.fault](arguments.source, arguments.target)
