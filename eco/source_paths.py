#!/usr/bin/env python3
"""Point a patched source copy's design.json and case folder into the copy."""

import argparse
import json
import pathlib
import sys

CASE_DIR = 'localparam string CASE_DIR = "tests/cases/";'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="copy folder, relative to the repository root")
    args = parser.parse_args()
    copy = pathlib.PurePosixPath(args.copy)
    root = pathlib.Path(args.copy)

    def inside(path):
        if not (root / path).exists():
            sys.exit(f"source_paths: {path} is missing from {copy}")
        return str(copy / path)

    # Move the sources, bench and model into the copy
    # The specification and the flow's settings and constraints are the repository's own.
    design_path = root / "design.json"
    design = json.loads(design_path.read_text())
    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [inside(path) for path in bench[key]]
    design["model"] = inside(design["model"])
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"source_paths: {design_path} names {len(design['files'])} RTL files and "
          f"{len(bench['plusargs'])} bench runs in the copy")

    # Read the cases from the copy
    bench_top = root / "tb" / "rxfe_tb.sv"
    text = bench_top.read_text()
    if text.count(CASE_DIR) != 1:
        sys.exit(f"source_paths: {bench_top} does not set CASE_DIR once as in release 1.0")
    bench_top.write_text(text.replace(CASE_DIR, CASE_DIR.replace("tests/cases/", f"{copy}/tests/cases/")))
    print(f"source_paths: the bench reads its cases from {copy}/tests/cases")


if __name__ == "__main__":
    main()
