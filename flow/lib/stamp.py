import argparse
import hashlib
import sys
from pathlib import Path


def section_lines(path, names):
    # Lines of a settings file under the capital-letter comment headers named
    lines = []
    current = None
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("# ") and stripped[2:].isupper():
            current = stripped[2:]
            continue
        if current in names:
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--sections", nargs="*", default=[], help="FILE:SECTION")
    parser.add_argument("--text", nargs="*", default=[])
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    for name in arguments.files:
        path = Path(name)
        if not path.is_file():
            print(f"error: stage input {name} is missing", file=sys.stderr)
            return 1
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    for item in arguments.sections:
        name, section = item.rsplit(":", 1)
        lines = section_lines(name, {section})
        if not lines:
            print(f"error: no section {section} in {name}", file=sys.stderr)
            return 1
        digest.update(item.encode() + b"\0" + "\n".join(lines).encode() + b"\0")
    for text in arguments.text:
        digest.update(text.encode() + b"\0")

    # The stamp is rewritten only when its content changes, so make sees a new date only then
    stamp = Path(arguments.stamp)
    value = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"{stamp.name}: inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
