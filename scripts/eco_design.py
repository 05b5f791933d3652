#!/usr/bin/env python3
"""Design description of a patched copy of the sources, made from the project's own."""

import argparse
import json
import sys
from pathlib import Path


def moved(value, folders, copy):
    if isinstance(value, dict):
        return {key: moved(item, folders, copy) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item, folders, copy) for item in value]
    if isinstance(value, str) and value.split("/")[0] in folders:
        return f"{copy}/{value}"
    return value


def paths(value):
    if isinstance(value, dict):
        for item in value.values():
            yield from paths(item)
    elif isinstance(value, list):
        for item in value:
            yield from paths(item)
    elif isinstance(value, str):
        yield value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", required=True, help="folder that holds the patched copies")
    parser.add_argument("--folders", nargs="+", required=True, help="top folders that were copied")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.design).read_text())
    except (OSError, ValueError) as error:
        print(f"eco_design: {args.design}: {error}", file=sys.stderr)
        return 1

    copy = args.copy.rstrip("/")
    patched = moved(design, set(args.folders), copy)

    # every path that now points into the copy must be there
    missing = [path for path in paths(patched) if path.startswith(copy + "/") and not Path(path).exists()]
    if missing:
        print(f"eco_design: FAIL, {len(missing)} paths not in the copy, such as {missing[:3]}", file=sys.stderr)
        return 1
    count = sum(1 for path in paths(patched) if path.startswith(copy + "/"))
    if count == 0:
        print(f"eco_design: FAIL, {args.design} names nothing under {' '.join(args.folders)}", file=sys.stderr)
        return 1

    Path(args.out).write_text(json.dumps(patched, indent=2) + "\n")
    print(f"eco_design: {args.out}, {count} paths under {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
