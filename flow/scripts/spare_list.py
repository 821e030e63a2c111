import argparse
import csv
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^SPARE_C(\d+)_(\w+)$")


def components(path):
    """(name, master, status, x, y, orientation) of every component, and the DEF's units."""
    units = None
    found = []
    section = False
    statement = []
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            name, master = statement[1], statement[2]
            place = [None] * 4
            for status in ("FIXED", "PLACED", "COVER"):
                if status in statement:
                    at = statement.index(status)
                    place = [status, int(statement[at + 2]), int(statement[at + 3]), statement[at + 5]]
            found.append((name, master, *place))
            statement = []
    if units is None or not found:
        sys.exit(f"spare list: no UNITS or COMPONENTS in {path}")
    return units, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF of the level")
    parser.add_argument("output", help="CSV of the level's spare cells")
    arguments = parser.parse_args()

    if not Path(arguments.layout).is_file():
        sys.exit(f"spare list: {arguments.layout} is missing")
    units, found = components(arguments.layout)
    rows = []
    for name, master, status, x, y, orientation in found:
        match = SPARE.match(name)
        if not match:
            continue
        if status is None:
            sys.exit(f"spare list: {name} is not placed in {arguments.layout}")
        rows.append([name, master, f"C{match.group(1)}", f"{x / units:.3f}", f"{y / units:.3f}", orientation])
    if not rows:
        sys.exit(f"spare list: no spare cells in {arguments.layout}")

    rows.sort(key=lambda row: (row[2], row[0]))
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["instance", "cell", "cluster", "x_um", "y_um", "orientation"])
        table.writerows(rows)
    clusters = len({row[2] for row in rows})
    print(f"spare list: {len(rows)} cells in {clusters} clusters from {arguments.layout} to {output}")


if __name__ == "__main__":
    main()
