#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

# TARGETS
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
UTILIZATION_RANGE = (0.50, 0.62)
EDGE_CLEARANCE_UM = 14.0
COLUMN_HEIGHT_UM = 168.0
TABLE_LIFT_UM = 17.28
TABLE_ORIENTATIONS = ["FS", "FS", "N", "N"]
M4_PITCH_UM = 0.048
SCAN_CHAINS = 16
CFG_CHAIN = 15
SLVT_SHARE = 0.25
MAX_SIGNAL_LAYER = 7
CLOCK_FROM_MIDDLE_UM = 25.0

PIN_SIDES = [
    (r"ack_|credit_return$", "west"),
    (r"signal_|wait_", "north"),
    (r"wake_|word_", "east"),
    (r"csr_|scan_|test_mode$|core_clk$|cfg_clk$|core_rst_n$|cfg_rst_n$", "south"),
]
MACROS = {"fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"}


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wires": []}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        if section == "COMPONENTS":
            read_component(design, statement)
        elif section == "PINS":
            read_pin(design, statement)
        elif section == "NETS":
            read_net(design, statement)
        statement = []
    return design


def read_component(design, words):
    name, master = unescape(words[1]), words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    design["components"][name] = (master, place)


def read_pin(design, words):
    name = unescape(words[1])
    layer = None
    box = None
    place = None
    use = "SIGNAL"
    for index, word in enumerate(words):
        if word == "LAYER" and layer is None:
            layer = words[index + 1]
            box = [int(words[index + k]) for k in (3, 4, 7, 8)]
        elif word in ("PLACED", "FIXED"):
            place = (int(words[index + 2]), int(words[index + 3]))
        elif word == "USE":
            use = words[index + 1]
    design["pins"][name] = (layer, box, place, use)


def read_net(design, words):
    name = unescape(words[1])
    terms = []
    index = 2
    while index < len(words) and words[index] == "(":
        terms.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index += 4
    design["nets"][name] = terms
    for position, word in enumerate(words):
        if word in ("ROUTED", "NEW") and position + 1 < len(words):
            design["wires"].append((name, words[position + 1]))


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, title, problems):
        if problems:
            self.failures += 1
            print(f"FAIL {title}")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     and {len(problems) - 20} more")
        else:
            print(f"pass {title}")


def layer_number(layer):
    found = re.match(r"M(\d+)$", layer or "")
    return int(found.group(1)) if found else 99


def check_outline(design, settings, report):
    units = design["units"]
    die = design["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    problems = []
    expected = (int(settings["core_sites"]) * 0.054, int(settings["core_rows"]) * 0.27)
    if abs(width - expected[0]) > 0.001 or abs(height - expected[1]) > 0.001:
        problems.append(f"die {width:.3f} x {height:.3f} um, settings give {expected[0]:.3f} x {expected[1]:.3f}")
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        problems.append(f"aspect {width / height:.3f}, target {ASPECT}")
    report.check(f"outline {width:.3f} x {height:.3f} um", problems)
    return width, height


def check_utilization(design, sizes, area, report):
    cells = 0.0
    missing = set()
    for master, _ in design["components"].values():
        if master in sizes:
            cells += sizes[master][0] * sizes[master][1]
        else:
            missing.add(master)
    utilization = cells / area
    problems = [f"no LEF size for {master}" for master in sorted(missing)]
    low, high = UTILIZATION_RANGE
    if not low <= utilization <= high:
        problems.append(f"utilization {utilization:.1%} outside {low:.0%} to {high:.0%}")
    report.check(f"utilization {utilization:.1%} of the core (cells, taps and macros)", problems)


def macro_boxes(design, sizes, units):
    boxes = {}
    for name, (master, place) in design["components"].items():
        if master in MACROS and place:
            width, height = sizes[master]
            x, y, orient = place
            boxes[name] = (master, orient, x, y, x + round(width * units), y + round(height * units))
    return boxes


def check_macros(design, macros, settings, width, height, report):
    units = design["units"]
    die = design["die"]
    problems = []
    unplaced = [name for name, (master, place) in design["components"].items() if master in MACROS and not place]
    problems += [f"{name} is not placed" for name in unplaced]
    if len(macros) != 28:
        problems.append(f"{len(macros)} macros placed, 28 expected")

    # Columns stand on the south edge, hold one column of macro height and
    # keep the stacking gap between macros. The table column stands on its
    # lift, and half an M4 track more keeps the pins of an upside-down bank
    # on tracks.
    gap = round(float(settings["macro_stack_gap"]) * units)
    half_track = round(M4_PITCH_UM / 2 * units)
    columns = defaultdict(list)
    for name, box in macros.items():
        columns[box[2]].append((box[3], box[5], name))
    for x, stack in sorted(columns.items()):
        stack.sort()
        is_table = all(macros[entry[2]][0] == "fakeregfile_128x64" for entry in stack)
        bottom = round(TABLE_LIFT_UM * units) if is_table else 0
        allowed = (0, half_track) if is_table else (0,)
        if stack[0][0] - bottom not in allowed:
            problems.append(f"column at x {x / units:.3f} starts at {stack[0][0] / units:.3f} um, not {bottom / units:.3f}")
        for below, above in zip(stack, stack[1:]):
            if above[0] - below[1] - gap not in allowed:
                problems.append(f"{above[2]} is {(above[0] - below[1]) / units:.3f} um above {below[2]}, not the stacking gap")
        height = sum(entry[1] - entry[0] for entry in stack) / units
        if not is_table and abs(height - COLUMN_HEIGHT_UM) > 0.001:
            problems.append(f"column at x {x / units:.3f} holds {height:.3f} um of macros")
        if is_table:
            for entry, expected in zip(stack, TABLE_ORIENTATIONS):
                if macros[entry[2]][1] != expected:
                    problems.append(f"{entry[2]} is {macros[entry[2]][1]}, {expected} expected")

    # Flush with an edge, or a full tap row away from it.
    for name, (master, orient, x0, y0, x1, y1) in macros.items():
        for gap in (x0 - die[0], y0 - die[1], die[2] - x1, die[3] - y1):
            if 0 < gap < EDGE_CLEARANCE_UM * units:
                problems.append(f"{name} is {gap / units:.3f} um from a core edge")
    east = [name for name, box in macros.items() if box[4] == die[2]]
    if len(east) != 3:
        problems.append(f"{len(east)} macros flush with the east edge, 3 expected")

    # Orientation: pins face the channel beside them.
    fence_width = float(settings["fence_width"])
    for name, (master, orient, x0, y0, x1, y1) in macros.items():
        if "u_fence" in name and master == "fakeregfile_128x64":
            continue
        elif "u_fence" in name:
            expected = "FN" if x0 < fence_width * units / 2 else "N"
        elif master == "fakeram_256x64":
            expected = "N"
        else:
            right = any(other[2] == x0 for other in macros.values() if other[0] == "fakeram_256x64")
            expected = "N" if right else "FN"
        if orient != expected:
            problems.append(f"{name} is {orient}, {expected} expected")
    report.check(f"macros: {len(macros)} in {len(columns)} columns, edges and orientation", problems)


def check_keepouts(design, macros, sizes, settings, report):
    units = design["units"]
    halo = round(float(settings["macro_halo"]) * units)
    problems = []
    zones = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo, name) for name, (_, _, x0, y0, x1, y1) in macros.items()]
    row_height = 270
    for x, y, count, step in design["rows"]:
        row = (x, y, x + count * step, y + row_height)
        for zone in zones:
            if row[0] < zone[2] and row[2] > zone[0] and row[1] < zone[3] and row[3] > zone[1]:
                problems.append(f"row at ({x / units:.3f}, {y / units:.3f}) enters the keep-out of {zone[4]}")
    for name, (master, place) in design["components"].items():
        if master in MACROS or not place or master not in sizes:
            continue
        x0, y0 = place[0], place[1]
        x1 = x0 + round(sizes[master][0] * units)
        y1 = y0 + round(sizes[master][1] * units)
        for zone in zones:
            if x0 < zone[2] and x1 > zone[0] and y0 < zone[3] and y1 > zone[1]:
                problems.append(f"{name} lies in the keep-out of {zone[4]}")
    report.check(f"keep-outs of {halo / units:.2f} um around every macro", problems)


def check_pins(design, settings, width, height, report):
    units = design["units"]
    die = design["die"]
    problems = []
    hor_layer = settings["pin_hor_layer"]
    ver_layer = settings["pin_ver_layer"]
    west = [float(value) for value in settings["west_pin_span"].split()]
    east = [float(value) for value in settings["east_pin_span"].split()]
    for name, (layer, box, place, use) in sorted(design["pins"].items()):
        if use in ("POWER", "GROUND"):
            continue
        if place is None:
            problems.append(f"{name} is not placed")
            continue
        x = place[0] + (box[0] + box[2]) // 2
        y = place[1] + (box[1] + box[3]) // 2
        if place[0] + box[0] <= die[0]:
            side = "west"
        elif place[0] + box[2] >= die[2]:
            side = "east"
        elif place[1] + box[1] <= die[1]:
            side = "south"
        elif place[1] + box[3] >= die[3]:
            side = "north"
        else:
            problems.append(f"{name} is not on an edge")
            continue
        wanted = [target for pattern, target in PIN_SIDES if re.match(pattern, name)]
        if not wanted:
            problems.append(f"{name} has no planned side")
        elif side != wanted[0]:
            problems.append(f"{name} is on the {side} edge, planned {wanted[0]}")
        expected_layer = hor_layer if side in ("west", "east") else ver_layer
        if layer != expected_layer or layer_number(layer) > MAX_SIGNAL_LAYER:
            problems.append(f"{name} is on {layer}, {expected_layer} expected")
        if side == "west" and not west[0] <= y / units <= west[1]:
            problems.append(f"{name} at y {y / units:.3f} lies outside the west span {west}")
        if side == "east" and not (east[0] <= y / units <= east[1] and y / units > COLUMN_HEIGHT_UM):
            problems.append(f"{name} at y {y / units:.3f} lies outside the band's east span {east}")
        if name == "core_clk" and abs(x / units - width / 2) > CLOCK_FROM_MIDDLE_UM:
            problems.append(f"core_clk at x {x / units:.3f} is more than {CLOCK_FROM_MIDDLE_UM} um from the middle")
    report.check(f"pin sides and layers of {sum(1 for pin in design['pins'].values() if pin[3] == 'SIGNAL')} signal pins", problems)


def check_layers(design, settings, report):
    problems = []
    low = layer_number(settings["min_signal_layer"])
    high = layer_number(settings["max_signal_layer"])
    if low < 1 or high > MAX_SIGNAL_LAYER:
        problems.append(f"flow routes signals on M{low} to M{high}")
    for net, layer in design["wires"]:
        if layer_number(layer) > MAX_SIGNAL_LAYER:
            problems.append(f"{net} has a wire on {layer}")
    report.check(f"signal layers M{low} to M{high}, none above M{MAX_SIGNAL_LAYER}", problems)


def check_vt(design, report):
    cells = [master for master, _ in design["components"].values() if master not in MACROS and "TAPCELL" not in master]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / max(len(cells), 1)
    problems = [] if share <= SLVT_SHARE else [f"{slvt} of {len(cells)} cells are SLVT"]
    report.check(f"SLVT {share:.1%} of {len(cells)} cells", problems)


def check_scan(design, settings, report):
    components = design["components"]
    nets = design["nets"]
    problems = []
    pins_on = defaultdict(dict)
    for net, terms in nets.items():
        for component, pin in terms:
            pins_on[component][pin] = net
    loads = defaultdict(list)
    for net, terms in nets.items():
        for component, pin in terms:
            loads[net].append((component, pin))

    def clock_root(component):
        for _ in range(32):
            net = pins_on[component].get("CLK") or pins_on[component].get("A")
            if net is None:
                return None
            if ("PIN", net) in loads[net] or net in ("core_clk", "cfg_clk"):
                return net
            drivers = [c for c, p in loads[net] if p in ("GCLK", "Y") and c != "PIN"]
            if not drivers:
                return None
            component = drivers[0]
        return None

    flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, _) in components.items() if re.match(r"(DFF|DHL|DLL)", master)]
    problems += [f"{name} is a register without scan" for name in plain]
    def follow(net, wanted):
        """Loads of a net on the wanted pins, through buffers and inverters."""
        found = []
        nets = [net]
        for _ in range(8):
            following = []
            for current in nets:
                for component, pin in loads.get(current, []):
                    master = components.get(component, ("",))[0]
                    if (component, pin) in wanted or (component in flops and pin == "SI"):
                        found.append((component, pin))
                    elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                        following.append(pins_on[component].get("Y"))
            nets = [current for current in following if current]
        return found

    seen = set()
    for chain in range(SCAN_CHAINS):
        net = pins_on["PIN"].get(f"scan_in[{chain}]")
        gate = f"scan_out_gate_{chain}"
        order = []
        ends = []
        while net is not None:
            ends = follow(net, {(gate, "A")})
            next_flops = [component for component, pin in ends if pin == "SI"]
            if len(next_flops) != 1:
                break
            flop = next_flops[0]
            if flop in seen:
                problems.append(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            order.append(flop)
            net = pins_on[flop].get("QN")
        if not order:
            problems.append(f"chain {chain} is empty or not connected to scan_in[{chain}]")
            continue
        out_net = pins_on[gate].get("Y") if (gate, "A") in ends else None
        if out_net is None or ("PIN", f"scan_out[{chain}]") not in loads[out_net] + follow(out_net, {("PIN", f"scan_out[{chain}]")}):
            problems.append(f"chain {chain} does not end at scan_out[{chain}] through {gate}")
        clocks = defaultdict(int)
        for flop in order:
            clocks[clock_root(flop)] += 1
        expected = "cfg_clk" if chain == CFG_CHAIN else "core_clk"
        strangers = {clock: count for clock, count in clocks.items() if clock != expected}
        if strangers:
            problems.append(f"chain {chain} holds registers of {strangers}, only {expected} expected")
        if re.search(r"sync\w*\.stage1", order[-1]):
            problems.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
        print(f"     chain {chain}: {len(order)} registers on {dict(clocks)}")
    missing = flops - seen
    if missing:
        problems.append(f"{len(missing)} scan registers are in no chain, such as {sorted(missing)[0]}")

    # The enable tree keeps every net within the fan-out that the flow sets.
    fanout = int(settings["scan_max_fanout"])
    frontier = [pins_on["PIN"].get("scan_en")]
    depth = 0
    while frontier and depth < 16:
        following = []
        for net in frontier:
            sinks = [(c, p) for c, p in loads[net] if c != "PIN" and p != "Y"]
            if len(sinks) > fanout:
                problems.append(f"scan enable net {net} drives {len(sinks)} pins")
            for component, pin in sinks:
                if pin == "A" and components.get(component, ("",))[0].startswith("BUF"):
                    following.append(pins_on[component].get("Y"))
        frontier = [net for net in following if net]
        depth += 1
    report.check(f"scan: {SCAN_CHAINS} chains, chain {CFG_CHAIN} on cfg_clk alone, enable tree", problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.settings):
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1
    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
    lefs += [os.path.join(platform, f"{macro}.lef") for macro in sorted(MACROS)]
    missing = [path for path in lefs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL cannot read {missing[0]}")
        return 1
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    if "die" not in design or not design["components"]:
        print(f"FAIL {arguments.def_file} holds no placed design")
        return 1

    report = Report()
    width, height = check_outline(design, settings, report)
    check_utilization(design, sizes, width * height, report)
    macros = macro_boxes(design, sizes, design["units"])
    check_macros(design, macros, settings, width, height, report)
    check_keepouts(design, macros, sizes, settings, report)
    check_pins(design, settings, width, height, report)
    check_layers(design, settings, report)
    check_vt(design, report)
    check_scan(design, settings, report)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
