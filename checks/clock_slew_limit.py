import argparse
import re
from pathlib import Path

from common import ROOT, Miss, run

# A clock-path slew limit in the constraints must be measured on the final layout at every
# corner and mode. That measurement is not written yet, so a limit found here fails.
LIMIT = re.compile(r"\bset_max_transition\b")


def statements(path):
    """Tcl commands of an SDC file with continuation lines joined, comments dropped."""
    joined = []
    pending = ""
    for number, line in enumerate(path.read_text(errors="strict").splitlines(), 1):
        if pending:
            line = pending + " " + line.strip()
        if line.endswith("\\"):
            pending = line[:-1]
            continue
        pending = ""
        for command in line.split(";"):
            command = command.strip()
            if command and not command.startswith("#"):
                joined.append((number, command))
    if pending:
        raise Miss(f"{path}: the last line continues into nothing")
    return joined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(ROOT),
                        help="folder whose SDC files are read, build and .git aside")
    arguments = parser.parse_args()

    def body():
        root = Path(arguments.root)
        files = sorted(path for path in root.rglob("*.sdc")
                       if not {"build", ".git"} & set(path.relative_to(root).parts))
        if not files:
            raise Miss(f"no SDC file under {root}")
        misses = []
        limits = 0
        for path in files:
            for number, command in statements(path):
                if not LIMIT.search(command):
                    continue
                limits += 1
                where = f"{path.relative_to(root)}:{number}"
                if "-clock_path" in command.split():
                    misses.append(f"{where} limits the clock-path slew, and no check measures it on the layout")
                else:
                    print(f"{where}: a slew limit on data paths, timed by the sign-off's electrical check")
        print(f"read {len(files)} SDC files, {limits} set_max_transition commands")
        return misses

    # With no clock-path limit the check measures nothing, so it neither passes nor fails. The
    # measured slew of every clock pin is the sign-off's clocks check.
    try:
        misses = body()
    except Miss:
        misses = None
    if misses == []:
        print("clock path slew: NOT APPLICABLE, since no SDC file limits the clock-path slew "
              "(set_max_transition -clock_path), so there is nothing to measure. The slew at every clock pin "
              "is measured by the sign-off's clocks check against its own limit.")
        return

    run("clock path slew", lambda: body() if misses is None else misses)


if __name__ == "__main__":
    main()
