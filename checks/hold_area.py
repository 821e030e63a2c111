import argparse
import re

from common import LEVELS, PHYSICAL_ONLY, ROOT, Def, Miss, lef_files, lef_sizes, run, stage_note

LIMIT_PCT = {"tie_lane": 8.0, "tie_top": 10.0}
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
DELAY_MASTER = re.compile(r"^HB")
PORT_BUFFER = re.compile(r"^input\d+$")
SPARE = re.compile(r"^SPARE_")


def adc_paths(design, delay_pattern):
    """Buffers and delay cells between each adc_data port and the first cell that is
    neither. The port's own input buffer and the repair's slew and length buffers are
    set apart from the delay cells, which the hold fix names or which are HB cells."""
    pin_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    delay_cells = set()
    port_buffers = set()
    repair_buffers = set()
    endpoints = {}
    ports = [name for name in design.pins if re.match(r"^adc_data\d*\[\d+\]$", name)]
    if not ports:
        raise Miss(f"{design.path}: no adc_data ports")
    for port in ports:
        direction, net = design.pins[port]
        frontier = [net]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in design.nets:
                raise Miss(f"{design.path}: net {net} of {port} has no connections")
            for instance, pin in design.nets[net]:
                if instance == "PIN":
                    continue
                master = design.components.get(instance, "")
                if BUFFER_MASTER.match(master) and pin == "A":
                    if PORT_BUFFER.match(instance):
                        port_buffers.add(instance)
                    elif delay_pattern.match(instance) or DELAY_MASTER.match(master):
                        delay_cells.add(instance)
                    else:
                        repair_buffers.add(instance)
                    output = pin_net.get((instance, "Y"))
                    if output:
                        frontier.append(output)
                else:
                    endpoints[instance] = master
    return delay_cells, port_buffers, repair_buffers, endpoints


def level_share(level, layout, sizes, hold_pattern, delay_pattern):
    design = Def(layout, nets=True)
    note = stage_note(layout)
    if note:
        print(f"{level}: {note}")

    def area(instance):
        width, height, _ = sizes[design.components[instance]]
        return width * height

    # Spare cells are neither hold buffers nor part of the area that the budget shares out,
    # so that the share stays comparable with releases that had none.
    cell_area = 0.0
    spares = set()
    for instance, master in design.components.items():
        if master not in sizes:
            raise Miss(f"{level}: no LEF size for {master} ({instance})")
        if sizes[master][2] == "BLOCK" or PHYSICAL_ONLY.match(master):
            continue
        if SPARE.match(instance):
            spares.add(instance)
            continue
        cell_area += area(instance)
    hold = {instance for instance in design.components if hold_pattern.match(instance) and instance not in spares}
    delay_cells, port_buffers, repair_buffers, endpoints = adc_paths(design, delay_pattern)
    added = hold | delay_cells
    added_area = sum(area(instance) for instance in added)
    share = 100.0 * added_area / cell_area
    print(f"{level}: {len(spares)} spare cells, {sum(area(i) for i in spares):.1f} um2, left out of the cell area")
    print(f"{level}: {len(hold)} hold buffers, {sum(area(i) for i in hold):.1f} um2")
    print(f"{level}: {len(delay_cells)} ADC delay cells, {sum(area(i) for i in delay_cells):.1f} um2, "
          f"beside {len(port_buffers)} port buffers and {len(repair_buffers)} slew and length buffers")
    blocks = sorted({instance for instance, master in endpoints.items() if sizes.get(master, (0, 0, ""))[2] == "BLOCK"})
    registers = [instance for instance, master in endpoints.items() if re.match(r"^(SDF|DFF)", master)]
    print(f"{level}: ADC bus ends on {len(registers)} registers and {len(blocks)} blocks")
    print(f"{level}: hold buffers and delay cells {share:.2f}% of {cell_area:.1f} um2 (at most {LIMIT_PCT[level]:.0f}%)")
    misses = []
    if share > LIMIT_PCT[level]:
        misses.append(f"{level}: hold buffers and delay cells take {share:.2f}% of cell area")
    if level == "tie_top" and delay_cells:
        misses.append(f"tie_top: {len(delay_cells)} ADC delay cells stand at the top, the plan keeps them in the lane")
    if level == "tie_lane" and delay_cells and not registers:
        misses.append("tie_lane: the ADC delay cells lead to no capture register")
    return misses


def main():
    parser = argparse.ArgumentParser()
    for level in LEVELS:
        parser.add_argument(f"--{level}-def", default=str(ROOT / "build" / level / "3_place.def"))
    parser.add_argument("--hold-pattern", default=r"^hold\d+$",
                        help="instance names of the repair's hold buffers")
    parser.add_argument("--delay-pattern", default=r"^(hold\d+|.*delay.*)$",
                        help="instance names of delay cells on the ADC bus")
    arguments = vars(parser.parse_args())

    def body():
        sizes = lef_sizes(lef_files())
        hold_pattern = re.compile(arguments["hold_pattern"])
        delay_pattern = re.compile(arguments["delay_pattern"])
        misses = []
        for level in LEVELS:
            misses += level_share(level, arguments[f"{level}_def"], sizes, hold_pattern, delay_pattern)
        return misses

    run("hold buffer area", body)


if __name__ == "__main__":
    main()
