#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def statements(handle, section):
    # Yields each statement of a DEF section, joined over its lines.
    inside = False
    parts = []
    for line in handle:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " ") and stripped.endswith(";"):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []
    raise ValueError(f"no complete {section} section")


def read_def(path):
    cells = {}
    nets = {}
    with open(path) as handle:
        for text in statements(handle, "COMPONENTS"):
            words = text.split()
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"{path}: cannot read component '{text[:80]}'")
            placed = PLACEMENT.search(text)
            cells[words[1]] = (words[2], placed.groups()[1:] if placed else None)
        for text in statements(handle, "NETS"):
            words = text.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                raise ValueError(f"{path}: cannot read net '{text[:80]}'")
            head, _, wiring = text.partition("+ ROUTED")
            connections = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0])))
            digest = hashlib.sha1(" ".join(wiring.split()).encode()).hexdigest() if wiring else None
            nets[words[1]] = (connections, digest)
    if not cells or not nets:
        raise ValueError(f"{path}: no components or no nets")
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description="Cells and nets that a revision changed against its base layout.")
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--eco", required=True, help="routed DEF of the revision")
    parser.add_argument("--out", help="figures, one a line")
    arguments = parser.parse_args()

    try:
        base_cells, base_nets = read_def(arguments.base)
        eco_cells, eco_nets = read_def(arguments.eco)
    except (OSError, ValueError) as error:
        print(f"eco_disturbance: {error}", file=sys.stderr)
        return 1

    figures = {}
    lists = {}
    for kind, test in (("cells", lambda master: not PHYSICAL.match(master)), ("fill", lambda master: bool(PHYSICAL.match(master)))):
        base_names = {name for name, (master, _) in base_cells.items() if test(master)}
        eco_names = {name for name, (master, _) in eco_cells.items() if test(master)}
        kept = base_names & eco_names
        lists[f"{kind}_added"] = sorted(eco_names - base_names)
        lists[f"{kind}_removed"] = sorted(base_names - eco_names)
        lists[f"{kind}_resized"] = sorted(name for name in kept if base_cells[name][0] != eco_cells[name][0])
        lists[f"{kind}_moved"] = sorted(name for name in kept if base_cells[name][1] != eco_cells[name][1])
    kept_nets = set(base_nets) & set(eco_nets)
    lists["nets_added"] = sorted(set(eco_nets) - set(base_nets))
    lists["nets_removed"] = sorted(set(base_nets) - set(eco_nets))
    lists["nets_reconnected"] = sorted(name for name in kept_nets if base_nets[name][0] != eco_nets[name][0])
    lists["nets_rerouted"] = sorted(name for name in kept_nets if base_nets[name][1] != eco_nets[name][1])
    for key, names in lists.items():
        figures[key] = len(names)

    lines = [f"{key} {value}" for key, value in figures.items()]
    print("\n".join(lines))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
            for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved"):
                for name in lists[key]:
                    handle.write(f"# {key} {name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
