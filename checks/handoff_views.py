import argparse
import csv
import datetime
import hashlib
import json
import pathlib
import subprocess
import sys


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit():
    def git(*words):
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout
    head = git("rev-parse", "HEAD").strip()
    changed = git("status", "--porcelain").splitlines()
    if changed:
        return f"{head} (tree dirty: {len(changed)} paths changed or untracked)"
    return head


# what a stage made, and when and at which commit
def record(arguments):
    text = {
        "stage": arguments.stage.strip(),
        "run": arguments.run.strip(),
        "commit": commit(),
        "written": utc(datetime.datetime.now().timestamp()),
        "note": arguments.note.strip(),
    }
    path = pathlib.Path(arguments.record)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(text, indent=1) + "\n")


def check(arguments):
    faults = []
    layouts = []
    for name in arguments.layout:
        path = pathlib.Path(name)
        if path.is_file():
            layouts.append((path, path.stat().st_mtime))
        else:
            faults.append(f"layout {name} is missing")

    rows = []
    failed = set()
    for record_name, *files in arguments.files:
        try:
            stage = json.loads(pathlib.Path(record_name).read_text())
        except (OSError, ValueError) as error:
            faults.append(f"record {record_name} cannot be read: {error}")
            continue
        if not files:
            faults.append(f"record {record_name} names no file")
        before = len(faults)
        for name in files:
            path = pathlib.Path(name)
            if not path.is_file():
                faults.append(f"{name} is missing")
                continue
            status = path.stat()
            if status.st_size == 0:
                faults.append(f"{name} is empty")
            for layout, written in layouts:
                if status.st_mtime < written:
                    faults.append(f"{name} ({utc(status.st_mtime)}) is older than its layout {layout} ({utc(written)})")
            rows.append([path.name, stage["stage"], stage["run"], stage["commit"], utc(status.st_mtime),
                         status.st_size, digest(path), stage["note"]])
        if len(faults) > before:
            failed.add(record_name)

    manifest = pathlib.Path(arguments.manifest)
    if faults:
        manifest.unlink(missing_ok=True)
        for fault in faults:
            print(f"handoff: {fault}")

        # the next make runs these stages again
        for record_name in sorted(failed):
            pathlib.Path(record_name).unlink(missing_ok=True)
            print(f"handoff: removed {record_name}")
        print(f"HANDOFF FAIL: {len(faults)} faults in {manifest.parent}")
        sys.exit(1)

    with open(manifest, "w", newline="") as stream:
        for layout, written in layouts:
            stream.write(f"# from {layout}, written {utc(written)} UTC, sha256 {digest(layout)}\n")
        stream.write(f"# checked {utc(datetime.datetime.now().timestamp())} UTC at commit {commit()}\n")
        table = csv.writer(stream)
        table.writerow(["file", "stage", "run", "commit", "written_utc", "bytes", "sha256", "note"])
        table.writerows(rows)
    print(f"HANDOFF PASS: {len(rows)} files in {manifest.parent}, none missing, empty or older than its layout")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("record")
    writer.add_argument("record")
    writer.add_argument("--stage", required=True)
    writer.add_argument("--run", required=True)
    writer.add_argument("--note", default="")
    checker = commands.add_parser("check")
    checker.add_argument("--manifest", required=True)
    checker.add_argument("--layout", action="append", required=True)
    checker.add_argument("--files", action="append", nargs="+", required=True, metavar="RECORD FILE")
    arguments = parser.parse_args()
    if arguments.command == "record":
        record(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
