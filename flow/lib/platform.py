import argparse
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
TEXT_SUFFIXES = {".mk", ".cfg", ".tcl", ".lyt", ".lydrc", ".sdc", ".py", ".json", ".yaml"}


def copy_platform(source, target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target, symlinks=False)

    # WITHDRAWN SHAPE FILES
    removed = []
    for path in sorted(target.rglob("*")):
        if path.is_file() and WITHDRAWN in path.name:
            path.unlink()
            removed.append(path)

    # MENTIONS IN SETTINGS
    edited = []
    for path in sorted(target.rglob("*")):
        if not path.is_file() or path.suffix not in TEXT_SUFFIXES:
            continue
        lines = path.read_text(errors="replace").splitlines(keepends=True)
        kept = [line for line in lines if WITHDRAWN not in line]
        if len(kept) != len(lines):
            path.write_text("".join(kept))
            edited.append(path)

    # NOTHING LEFT BEHIND
    left = []
    for path in sorted(target.rglob("*")):
        if path.is_file() and not path.name.endswith((".gz", ".gds")):
            if WITHDRAWN.encode() in path.read_bytes():
                left.append(path)
    if left:
        for path in left:
            print(f"error: {WITHDRAWN} still named in {path}", file=sys.stderr)
        return 1
    if not removed:
        print(f"error: no {WITHDRAWN} file found in {source}", file=sys.stderr)
        return 1

    for path in removed:
        print(f"removed {path.relative_to(target)}")
    for path in edited:
        print(f"edited {path.relative_to(target)}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--target", required=True)
    arguments = parser.parse_args()
    return copy_platform(Path(arguments.source), Path(arguments.target))


if __name__ == "__main__":
    sys.exit(main())
