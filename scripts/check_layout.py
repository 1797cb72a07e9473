#!/usr/bin/env python3

import argparse
import os
import statistics
import subprocess
import sys
from collections import defaultdict

# TARGETS
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005                # relative
START_UTILIZATION = 0.55                # fixed at RTL freeze
START_TOLERANCE = 0.015
ROUTED_UTILIZATION_MAX = 0.70           # leaves room for the two ECOs
SLVT_SHARE_MAX = 0.25
INSERTION_MAX_PS = 450.0                # core_clk registers, slow corner
SKEW_MAX_PS = 60.0                      # core_clk registers, each corner
SRAM_ADVANCE_PS = (0.0, 80.0)              # SRAM clock pins ahead of the register mean

CORNERS = ("slow", "fast")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
OPENROAD_TIMEOUT_S = 600
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


class Report:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def row(self, verdict, item, value, limit=""):
        self.lines.append(f"{verdict:<5} {item:<44} {value:<34} {limit}".rstrip())
        print(self.lines[-1])
        if verdict == "FAIL":
            self.failures += 1

    def judge(self, passed, item, value, limit):
        self.row("PASS" if passed else "FAIL", item, value, limit)

    def note(self, text):
        self.lines.append(f"      {text}")
        print(self.lines[-1])


def read_synth_area(path):
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "area":
            return float(words[1])
    raise ValueError(f"{path} has no 'area' line")


def read_cells(path):
    boxes = {}
    masters = {}
    complete = False
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if words[0] in ("die", "core") and len(words) == 5:
            boxes[words[0]] = [float(value) for value in words[1:]]
        elif words[0] == "master" and len(words) == 8:
            masters[words[1]] = {
                "count": int(words[2]),
                "placed": int(words[3]),
                "area": float(words[4]) * float(words[5]),
                "macro": words[6] == "1",
                "liberty_area": float(words[7]),
            }
        elif words == ["end"]:
            complete = True
        else:
            raise ValueError(f"{path} line {number} is not understood: {line.strip()}")
    if not complete or set(boxes) != {"die", "core"} or not masters:
        raise ValueError(f"{path} is incomplete")
    return boxes, masters


def read_arrivals(path):
    arrivals = defaultdict(list)
    missing = defaultdict(list)
    unannotated = None
    complete = False
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if words == ["end"]:
            complete = True
        elif words[0] == "unannotated" and len(words) == 4:
            unannotated = (int(words[1]), int(words[2]), words[3])
        elif len(words) == 5 and words[0] in CORNERS and words[3] == "-":
            missing[(words[0], words[1])].append(words[4])
        elif len(words) == 5 and words[0] in CORNERS:
            corner, kind, clock, time, pin = words
            arrivals[(corner, kind, clock)].append((float(time), pin))
        else:
            raise ValueError(f"{path} line {number} is not understood: {line.strip()}")
    if not complete or unannotated is None:
        raise ValueError(f"{path} is incomplete")
    return arrivals, missing, unannotated


def physical_only(master):
    return master.startswith(PHYSICAL_ONLY)


def check_outline(boxes, masters, synth_area, report):
    die = boxes["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    report.judge(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, "die aspect",
                 f"{width:.3f} x {height:.3f} um, {aspect:.4f}", f"{ASPECT} within {ASPECT_TOLERANCE:.1%}")

    core = boxes["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: cell for name, cell in masters.items() if cell["macro"]}
    macro_liberty = sum(cell["count"] * cell["liberty_area"] for cell in macros.values())
    macro_lef = sum(cell["count"] * cell["area"] for cell in macros.values())
    standard = synth_area - macro_liberty
    start = (standard + macro_lef) / core_area
    report.judge(abs(start - START_UTILIZATION) <= START_TOLERANCE, "starting utilization",
                 f"{start:.1%} of {core_area:,.0f} um2", f"{START_UTILIZATION:.0%} within {START_TOLERANCE * 100:.1f} points")
    report.note(f"synthesized {synth_area:,.1f} um2 less {macro_liberty:,.1f} um2 macro Liberty area "
                f"gives {standard:,.1f} um2 of cells, plus {macro_lef:,.1f} um2 macro LEF area")

    cells = sum(cell["placed"] * cell["area"] for name, cell in masters.items()
                if not cell["macro"] and not physical_only(name))
    placed_macros = sum(cell["placed"] * cell["area"] for cell in macros.values())
    routed = (cells + placed_macros) / core_area
    report.judge(routed <= ROUTED_UTILIZATION_MAX, "routed utilization",
                 f"{routed:.1%} ({cells:,.0f} um2 cells)", f"at most {ROUTED_UTILIZATION_MAX:.0%}")

    unplaced = sum(cell["count"] - cell["placed"] for cell in masters.values())
    if unplaced:
        report.row("FAIL", "placed instances", f"{unplaced} not placed", "all")


def check_vt(masters, report):
    cells = {name: cell["placed"] for name, cell in masters.items() if not cell["macro"] and not physical_only(name)}
    total = sum(cells.values())
    slvt = sum(count for name, count in cells.items() if name.endswith("_SL"))
    if not total:
        report.row("FAIL", "SLVT share", "no placed standard cells")
        return
    report.judge(slvt / total <= SLVT_SHARE_MAX, "SLVT share",
                 f"{slvt / total:.1%} ({slvt:,} of {total:,})", f"at most {SLVT_SHARE_MAX:.0%}")


def spread(entries):
    times = [time for time, _ in entries]
    return min(times), statistics.fmean(times), max(times)


def check_parasitics(unannotated, report):
    drivers, clocks, examples = unannotated
    report.judge(not clocks, "clock nets in the SPEF", f"{clocks} of {drivers} unannotated drivers", "none")
    if clocks:
        report.note(f"such as {examples}")


def check_clocks(arrivals, missing, report):
    for (corner, kind), pins in sorted(missing.items()):
        report.row("FAIL", f"{kind} clock pins, {corner}", f"{len(pins)} without a rising arrival", "")
        report.note(f"such as {pins[0]}")

    for corner in CORNERS:
        registers = arrivals.get((corner, "register", "core_clk"), [])
        if not registers:
            report.row("FAIL", f"core_clk registers, {corner}", "no arrivals")
            continue
        low, mean, high = spread(registers)
        report.row("", f"core_clk registers, {corner}", f"{len(registers):,} pins, mean {mean:.1f} ps")
        if corner == "slow":
            report.judge(high <= INSERTION_MAX_PS, f"core_clk insertion, {corner}",
                         f"{high:.1f} ps (least {low:.1f})", f"at most {INSERTION_MAX_PS:.0f} ps")
        else:
            report.row("", f"core_clk insertion, {corner}", f"{high:.1f} ps (least {low:.1f})")
        report.judge(high - low <= SKEW_MAX_PS, f"core_clk skew, {corner}", f"{high - low:.1f} ps",
                     f"at most {SKEW_MAX_PS:.0f} ps")
        earliest = min(registers)
        latest = max(registers)
        report.note(f"earliest {earliest[1]} {earliest[0]:.1f} ps, latest {latest[1]} {latest[0]:.1f} ps")

        # Advances are positive when the pin is clocked before the register mean.
        gates = arrivals.get((corner, "gate", "core_clk"), [])
        if gates:
            advances = [mean - time for time, _ in gates]
            report.row("", f"core_clk clock gates, {corner}",
                       f"{len(gates)} pins, {min(advances):.1f} to {max(advances):.1f} ps ahead")

        sram = arrivals.get((corner, "macro", "core_clk"), [])
        if not sram:
            report.row("FAIL", f"SRAM clock pins, {corner}", "no arrivals")
            continue
        advances = [(mean - time, pin) for time, pin in sram]
        outside = [(advance, pin) for advance, pin in advances if not SRAM_ADVANCE_PS[0] <= advance <= SRAM_ADVANCE_PS[1]]
        report.judge(not outside, f"SRAM clock advance, {corner}",
                     f"{len(sram)} pins, {min(advances)[0]:.1f} to {max(advances)[0]:.1f} ps",
                     f"{SRAM_ADVANCE_PS[0]:.0f} to {SRAM_ADVANCE_PS[1]:.0f} ps ahead")
        for advance, pin in sorted(outside)[:10]:
            report.note(f"{pin} {advance:.1f} ps ahead")

        configuration = arrivals.get((corner, "register", "cfg_clk"), [])
        if configuration:
            low, mean, high = spread(configuration)
            report.row("", f"cfg_clk registers, {corner}",
                       f"{len(configuration)} pins, {low:.1f} to {high:.1f} ps, skew {high - low:.1f}")


def run_openroad(arguments, out):
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update({
        "SETTINGS_FILE": os.path.abspath(arguments.settings),
        "DEF_FILE": os.path.abspath(arguments.def_file),
        "SPEF_FILE": os.path.abspath(arguments.spef) if arguments.spef else "",
        "SDC_FILE": os.path.abspath(arguments.sdc),
        "OUT_DIR": out,
    })
    for name in ("cells.tsv", "arrivals.tsv"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    command = ["openroad", "-threads", "4", "-no_init", "-no_splash", "-exit",
               os.path.join(SCRIPTS, "clock_arrivals.tcl")]
    log = os.path.join(out, "openroad.log")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=OPENROAD_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return f"openroad ran past {OPENROAD_TIMEOUT_S} s, see {log}"
        except OSError as error:
            return f"openroad did not start: {error}"
    if result.returncode:
        tail = open(log).read().splitlines()[-3:]
        return f"openroad exited with {result.returncode}, see {log}: " + " | ".join(tail)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--synth-results", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--sdc", default=os.path.join(SCRIPTS, os.pardir, "constraints", "func.sdc"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    inputs = [arguments.def_file, arguments.synth_results, arguments.settings, arguments.sdc]
    if arguments.spef:
        inputs.append(arguments.spef)
    for path in inputs:
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    problem = run_openroad(arguments, out)
    if problem:
        print(f"FAIL {problem}")
        return 1
    try:
        synth_area = read_synth_area(arguments.synth_results)
        boxes, masters = read_cells(os.path.join(out, "cells.tsv"))
        arrivals, missing, unannotated = read_arrivals(os.path.join(out, "arrivals.tsv"))
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    report = Report()
    parasitics = f"SPEF {arguments.spef}" if arguments.spef else "parasitics estimated from placement"
    print(f"{arguments.def_file}, {parasitics}")
    report.row("", "item", "measured", "limit")
    check_outline(boxes, masters, synth_area, report)
    check_vt(masters, report)
    if arguments.spef:
        check_parasitics(unannotated, report)
    check_clocks(arrivals, missing, report)
    print(f"{report.failures} failed")
    with open(os.path.join(out, "report.txt"), "w") as stream:
        stream.write("\n".join(report.lines + [f"{report.failures} failed", ""]))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
