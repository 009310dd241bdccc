#!/usr/bin/env python3
"""Patched copies of the RTL and testbench for an ECO."""

import argparse
import json
import os
import shutil
import subprocess
import sys


def apply_patches(patches, folder):
    """Apply each unified diff to the copies; any reject stops the build."""
    for patch in patches:
        print(f"eco_sources: applying {patch}")
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", folder],
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            sys.stdout.write(result.stdout + result.stderr)
            raise RuntimeError(f"{patch} does not apply")


def write_design(source, target, folder, runs_path):
    """The design description with the copies' paths and the ECO's bench runs."""
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(folder, path) if path.split("/")[0] in ("rtl", "tb") else path

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    if runs_path and os.path.exists(runs_path):
        with open(runs_path) as handle:
            runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        if not runs or len(runs) > 12:
            raise RuntimeError(f"{runs_path} lists {len(runs)} bench runs, 1 to 12 allowed")
        bench["plusargs"] = runs
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patches", nargs="*", default=[], help="unified diffs against rtl/ and tb/")
    parser.add_argument("--runs", help="bench plusargs of the ECO, a run a line")
    parser.add_argument("--out", required=True, help="folder for rtl/, tb/ and design.json")
    args = parser.parse_args()
    for part in ("rtl", "tb"):
        shutil.rmtree(os.path.join(args.out, part), ignore_errors=True)
        shutil.copytree(part, os.path.join(args.out, part))
    apply_patches(args.patches, args.out)
    write_design("design.json", os.path.join(args.out, "design.json"), args.out, args.runs)
    changed = subprocess.run(["diff", "-rq", "rtl", os.path.join(args.out, "rtl")], capture_output=True, text=True)
    for line in changed.stdout.splitlines():
        print(f"eco_sources: {line}")
    print(f"eco_sources: sources in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
