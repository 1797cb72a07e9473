#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_disturbance import read_def  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def exceptions(base_def, eco_def):
    # A removed cell breaks the frozen placement and an added flop the frozen
    # clock tree. Added gates and buffers are new cells, which neither counts.
    base_cells, _ = read_def(base_def)
    eco_cells, _ = read_def(eco_def)
    removed = sorted(name for name, (master, _) in base_cells.items()
                     if name not in eco_cells and not master.startswith(("FILLER", "DECAP", "TAPCELL")))
    flops = sorted(name for name, (master, _) in eco_cells.items()
                   if name not in base_cells and SEQUENTIAL.match(master))
    return [plain(name) for name in flops], [plain(name) for name in removed]


def plain(name):
    # DEF escapes brackets in names that are not buses.
    return name.replace("\\", "")


def toml_list(names):
    lines = []
    for start in range(0, len(names), 4):
        lines.append("  " + ", ".join(f'"{name}"' for name in names[start:start + 4]) + ",")
    return "except = [\n" + "\n".join(lines) + "\n]"


def main():
    parser = argparse.ArgumentParser(description="The [frozen] exceptions of a revision, or a check of a configuration's list.")
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--eco", required=True, help="routed DEF of the revision")
    parser.add_argument("--check", help="configuration whose [frozen] except list must equal the layout's")
    arguments = parser.parse_args()

    flops, removed = exceptions(arguments.base, arguments.eco)
    if not arguments.check:
        print(f"# {len(flops)} added flops, {len(removed)} removed cells")
        print(toml_list(flops + removed))
        return 0

    with open(arguments.check, "rb") as handle:
        listed = tomllib.load(handle).get("frozen", {}).get("except")
    if listed is None:
        print(f"{arguments.check}: no [frozen] except list")
        return 1
    missing = sorted(set(flops + removed) - set(listed))
    extra = sorted(set(listed) - set(flops + removed))
    for name in missing:
        print(f"not listed: {name}")
    for name in extra:
        print(f"listed but unchanged: {name}")
    verdict = "PASS" if not missing and not extra else "FAIL"
    print(f"frozen exceptions of {arguments.check}: {len(flops)} added flops, {len(removed)} removed cells, "
          f"{len(missing)} not listed, {len(extra)} listed but unchanged, {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
