#!/usr/bin/env python3

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="The design description of a revision, read from its patched copy.")
    parser.add_argument("--design", required=True, help="design description of the base")
    parser.add_argument("--copy", required=True, help="folder of the patched rtl/ and tb/")
    parser.add_argument("--runs", help="the revision's own testbench runs, one a line; one that extends a base run replaces it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    def moved(path):
        if path == "tb" or path.startswith(("rtl/", "tb/")):
            return f"{arguments.copy}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]

    if arguments.runs:
        with open(arguments.runs) as handle:
            runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        if not runs:
            print(f"{arguments.runs}: no runs", file=sys.stderr)
            return 1
        for run in runs:
            if not run.startswith("+"):
                print(f"{arguments.runs}: '{run}' is not a plusarg run", file=sys.stderr)
                return 1
        # A run that begins with a base run's plusargs takes its place, so
        # that the revision keeps the base's number of runs.
        plusargs = design["bench"]["plusargs"]
        for run in runs:
            base = [index for index, entry in enumerate(plusargs) if run.startswith(entry + " ")]
            if len(base) == 1:
                plusargs[base[0]] = run
            elif run not in plusargs:
                plusargs.append(run)

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
