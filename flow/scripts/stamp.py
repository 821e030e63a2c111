import hashlib
import pathlib
import sys


def main(argv):
    output = pathlib.Path(argv[1])
    words = argv[2:]
    if "--" in words:
        split = words.index("--")
        files, settings = words[:split], words[split + 1:]
    else:
        files, settings = words, []

    lines = []
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines.append(hashlib.sha256("\0".join(settings).encode()).hexdigest() + "  settings")
    text = "\n".join(lines) + "\n"

    # make compares dates, so the file is rewritten only when a digest changes
    if output.is_file() and output.read_text() == text:
        return
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


if __name__ == "__main__":
    main(sys.argv)
