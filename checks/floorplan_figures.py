import argparse
import re

from common import LEVELS, PHYSICAL_ONLY, ROOT, Def, Miss, lef_files, lef_sizes, need, pending_keys, run, stage_note

SLVT_LIMIT_PCT = 28.0
LANE_ASPECT = 2.0
LANE_START_UTILIZATION_PCT = 58.0
SCAN_TWIN = re.compile(r"^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$")
SPARE = re.compile(r"^SPARE_")


def netlist_area(path, sizes):
    """Cell area of a gate-level netlist, every plain flip-flop counted as its scan twin,
    as the outline was sized."""
    area = 0.0
    for line in open(need(path, "netlist"), errors="replace"):
        words = line.split()
        if len(words) < 2 or words[0] not in sizes:
            continue
        master = words[0]
        twin = SCAN_TWIN.match(master)
        if twin:
            master = f"SDF{twin.group(1)}x{twin.group(2)}_ASAP7_75t_{twin.group(3)}"
        width, height, macro_class = sizes[master]
        if macro_class != "BLOCK":
            area += width * height
    return area


def level_figures(level, layout, synthesized, sizes):
    misses = []
    design = Def(layout)
    note = stage_note(layout)
    if note:
        print(f"{level}: {note}")
    # Spare cells take sites, so they count in utilization, but the SLVT share is of the
    # cells in use, which keeps the share comparable with releases that had no spares.
    cells = 0
    spares = 0
    slvt = 0
    cell_area = 0.0
    blocked = 0.0
    for name, master in design.components.items():
        if master not in sizes:
            raise Miss(f"{level}: no LEF size for {master} ({name})")
        width, height, macro_class = sizes[master]
        if macro_class == "BLOCK":
            blocked += width * height
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        cell_area += width * height
        if SPARE.match(name):
            spares += 1
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1
    if cells == 0:
        raise Miss(f"{level}: no standard cells in {layout}")

    low_x, low_y, high_x, high_y = design.core()
    core_area = (high_x - low_x) * (high_y - low_y)
    die_width = design.um(design.die[2] - design.die[0])
    die_height = design.um(design.die[3] - design.die[1])
    utilization = 100.0 * cell_area / (core_area - blocked)
    slvt_share = 100.0 * slvt / cells
    print(f"{level}: outline {die_width:.3f} x {die_height:.3f} um, core {high_x - low_x:.3f} x {high_y - low_y:.3f} um")
    print(f"{level}: {cells} cells and {spares} spare cells, {cell_area:.1f} um2, {blocked:.1f} um2 of macros and blocks")
    print(f"{level}: utilization {utilization:.1f}% of the free core area, spare cells included")
    print(f"{level}: SLVT {slvt} cells, {slvt_share:.1f}% of the {cells} cells other than spares (at most {SLVT_LIMIT_PCT:.0f}%)")
    if slvt_share > SLVT_LIMIT_PCT:
        misses.append(f"{level}: SLVT share {slvt_share:.1f}% over {SLVT_LIMIT_PCT:.0f}%")

    if level == "tie_lane":
        aspect = die_height / die_width
        print(f"{level}: height to width {aspect:.3f} (1:2 is {LANE_ASPECT:.1f})")
        if abs(aspect - LANE_ASPECT) > 0.01 * LANE_ASPECT:
            misses.append(f"{level}: outline {die_width:.3f} x {die_height:.3f} um is not 1:2")
        start = 100.0 * netlist_area(synthesized, sizes) / core_area
        print(f"{level}: starting utilization {start:.1f}% from {synthesized} with scan twins "
              f"({LANE_START_UTILIZATION_PCT:.0f}% planned)")
        if abs(start - LANE_START_UTILIZATION_PCT) > 1.0:
            text = f"{level}: starting utilization {start:.1f}%, not {LANE_START_UTILIZATION_PCT:.0f}%"
            if "tie_lane-starting-utilization" in pending_keys():
                print(f"open, listed in signoff/pending as tie_lane-starting-utilization: {text}")
            else:
                misses.append(text)
    return misses


def main():
    parser = argparse.ArgumentParser()
    for level in LEVELS:
        parser.add_argument(f"--{level}-def", default=str(ROOT / "build" / level / "3_place.def"))
    parser.add_argument("--tie_lane-synth", default=str(ROOT / "build" / "tie_lane" / "synth.v"))
    arguments = vars(parser.parse_args())

    def body():
        sizes = lef_sizes(lef_files())
        misses = []
        for level in LEVELS:
            misses += level_figures(level, arguments[f"{level}_def"], arguments["tie_lane_synth"], sizes)
        return misses

    run("floorplan figures", body)


if __name__ == "__main__":
    main()
