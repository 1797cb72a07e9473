#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
from collections import Counter, defaultdict

MODES = ("func", "shift", "flow")
SIGNOFF_MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
CLASSES = ("SRAM inputs", "SRAM outputs", "scan shift", "ports", "register to register", "no path")
TIMEOUT_S = 1800
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def path_class(row):
    if row is None or row["end_kind"] == "-":
        return "no path"
    if row["end_kind"] == "sram":
        return "SRAM inputs"
    if row["start_kind"] == "sram":
        return "SRAM outputs"
    if row["end_kind"] == "scan":
        return "scan shift"
    if "port" in (row["start_kind"], row["end_kind"]):
        return "ports"
    return "register to register"


def run_mode(arguments, mode, out):
    table = os.path.join(out, f"{mode}.tsv")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update({
        "SETTINGS_FILE": os.path.abspath(arguments.settings),
        "LAYOUT": os.path.abspath(arguments.layout),
        "PARASITICS": os.path.abspath(arguments.parasitics) if arguments.parasitics.endswith(".spef") else arguments.parasitics,
        "SDC_FILE": os.path.abspath(arguments.shift_sdc if mode == "shift" else arguments.sdc),
        "MODE": mode,
        "OUT": table,
    })
    command = arguments.openroad.split() + ["-threads", str(arguments.threads), "-no_splash", "-exit",
                                            os.path.join(SCRIPTS, "hold_buffers.tcl")]
    log = os.path.join(out, f"{mode}.log")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S)
        except (subprocess.TimeoutExpired, OSError) as error:
            raise RuntimeError(f"{mode}: {error}, see {log}")
    if result.returncode:
        raise RuntimeError(f"{mode}: exited with {result.returncode}, see {log}")
    return read_table(table)


def read_table(path):
    rows = defaultdict(dict)
    complete = False
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words == ["end"]:
                complete = True
                break
            if len(words) != len(header):
                raise ValueError(f"{path}: {line.strip()}")
            row = dict(zip(header, words))
            rows[row["buffer"]][row["corner"]] = row
    if not complete:
        raise ValueError(f"{path} is incomplete")
    return rows


def required(row, margin):
    return row is not None and row["slack_without"] != "-" and float(row["slack_without"]) < margin


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by path class and by the mode and corner that need them.")
    parser.add_argument("--layout", required=True, help="database or DEF of a stage")
    parser.add_argument("--parasitics", required=True, help="placement, global_routing or a SPEF file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--sdc", default=os.path.join(SCRIPTS, os.pardir, "constraints", "func.sdc"))
    parser.add_argument("--shift-sdc", default=os.path.join(SCRIPTS, os.pardir, "constraints", "shift.sdc"))
    parser.add_argument("--margin", type=float, default=0.0, help="hold slack in ps that a path must keep")
    parser.add_argument("--openroad", default="openroad", help="timing shell that reads the layout")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in (arguments.layout, arguments.settings, arguments.sdc, arguments.shift_sdc):
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    try:
        tables = {mode: run_mode(arguments, mode, out) for mode in MODES}
    except (RuntimeError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    buffers = sorted(set().union(*(table.keys() for table in tables.values())))
    if not buffers:
        print("FAIL no hold buffers found")
        return 1

    # The class follows the worst early path through the buffer at the fast
    # corner, as the flow's own repair sees it.
    classes = {}
    needs = {}
    for buffer in buffers:
        flow = tables["flow"].get(buffer, {})
        classes[buffer] = path_class(flow.get("fast") or flow.get("slow"))
        needs[buffer] = {(mode, corner) for mode in MODES for corner in CORNERS
                         if required(tables[mode].get(buffer, {}).get(corner), arguments.margin)}

    scenes = [(mode, corner) for mode in SIGNOFF_MODES for corner in CORNERS]
    columns = [f"{mode} {CORNER_NAMES[corner]}" for mode, corner in scenes] + ["flow only", "none"]
    counts = defaultdict(Counter)
    masters = Counter()
    for buffer in buffers:
        row = counts[classes[buffer]]
        row["all"] += 1
        signoff = [scene for scene in scenes if scene in needs[buffer]]
        for scene in signoff:
            row[f"{scene[0]} {CORNER_NAMES[scene[1]]}"] += 1
        if not signoff:
            row["flow only" if needs[buffer] else "none"] += 1
        first = tables["flow"].get(buffer) or next(table[buffer] for table in tables.values() if buffer in table)
        masters[next(iter(first.values()))["master"]] += 1

    lines = [f"{arguments.layout}, parasitics {arguments.parasitics}, margin {arguments.margin:g} ps",
             "A buffer counts under a mode and corner when its worst early path there would miss the margin",
             "without the hold buffers on it. 'flow only' is needed only with scan_en free, 'none' nowhere.",
             ""]
    width = max(len(name) for name in CLASSES)
    lines.append(f"{'class':<{width}} {'buffers':>8} " + " ".join(f"{column:>10}" for column in columns))
    for name in CLASSES:
        if name not in counts:
            continue
        row = counts[name]
        lines.append(f"{name:<{width}} {row['all']:>8} " + " ".join(f"{row[column]:>10}" for column in columns))
    total = Counter()
    for row in counts.values():
        total.update(row)
    lines.append(f"{'all':<{width}} {total['all']:>8} " + " ".join(f"{total[column]:>10}" for column in columns))
    lines.append("")
    lines.append("cells: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    print("\n".join(lines))
    with open(os.path.join(out, "report.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
