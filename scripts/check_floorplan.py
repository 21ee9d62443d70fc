#!/usr/bin/env python3
"""Hold a placed pagosa_l1d to its floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION = 66.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.25
ASPECT_TOLERANCE = 0.005
HALO = 1.0
CHAINS = 8
CHAIN_BALANCE = 0.10
SLVT_SHARE = 32.0
ROUTING_LAYERS = ("M2", "M7")

HORIZONTAL = {"M2", "M4", "M6"}
VERTICAL = {"M3", "M5", "M7"}
NORTH_ORIENTS = {"N", "FN"}
SOUTH_ORIENTS = {"S", "FS"}

PORT_SIDES = [
    (r"core_.*", "west"),
    (r"clk|rst_n", "west"),
    (r"l2_.*", "east"),
    (r"apb_.*|pclk|presetn", "south"),
    (r"scan_.*", "south"),
]


class CheckError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]),
                                       int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        parse_statement(design, section, statement)
        statement = []
    if "die" not in design:
        raise CheckError(f"{path}: no DIEAREA")
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        component = {"master": words[2], "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["location"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
                component["status"] = word
        design["components"][name] = component
    elif section == "PINS":
        pin = {"layer": None, "location": None, "direction": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
        design["pins"][name] = pin
    elif section == "NETS":
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = pins


def read_settings(path):
    settings = {}
    for line in open(path):
        words = line.split()
        if words:
            settings[words[0]] = words[1:]
    return settings


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def is_macro(masters, master):
    return masters[master]["class"].startswith("BLOCK")


def box(design, masters, name):
    component = design["components"][name]
    units = design["units"]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x / units, y / units, x / units + width, y / units + height)


def utilization(design, masters, core):
    area = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * area / core_area


def check_outline(report, design, masters, settings, pre_repair):
    units = design["units"]
    die = [value / units for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.check("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                 f"die {width:.3f} x {height:.3f} um, aspect {aspect:.4f} (target {ASPECT})")

    core = [float(value) for value in settings["core_area"]]
    start = utilization(pre_repair, masters, core)
    report.check("utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{start:.2f}% before timing repair (target {UTILIZATION}% "
                 f"within {UTILIZATION_TOLERANCE}), {utilization(design, masters, core):.2f}% placed")

    outside = []
    for row in design["rows"]:
        x, y, count, step = row
        if x / units < core[0] - 1e-6 or y / units < core[1] - 1e-6 \
                or (x + count * step) / units > core[2] + 1e-6:
            outside.append(row)
    report.check("rows", not outside, f"{len(design['rows'])} rows, {len(outside)} outside the core")


def check_macros(report, design, masters, settings):
    units = design["units"]
    die = [value / units for value in design["die"]]
    middle = (die[1] + die[3]) / 2
    macros = {name: c for name, c in design["components"].items() if is_macro(masters, c["master"])}
    data = {}
    tags = {}
    for name in macros:
        found = re.search(r"u_data_w(\d)_q(\d)", name)
        if found:
            data[(int(found.group(1)), int(found.group(2)))] = name
        found = re.search(r"u_tag_w(\d)", name)
        if found:
            tags[int(found.group(1))] = name
    report.check("macro count", len(data) == 16 and len(tags) == 4,
                 f"{len(data)} data and {len(tags)} tag macros")
    if len(data) != 16 or len(tags) != 4:
        return

    wrong = []
    for (way, quarter), name in data.items():
        north = box(design, masters, name)[1] > middle
        orient = macros[name]["orient"]
        if north != (quarter in (0, 1)):
            wrong.append(f"{name} in the {'north' if north else 'south'} row")
        if orient not in (NORTH_ORIENTS if north else SOUTH_ORIENTS):
            wrong.append(f"{name} {orient}")
    for way, name in tags.items():
        north = box(design, masters, name)[1] > middle
        orient = macros[name]["orient"]
        if north != (way in (0, 1)):
            wrong.append(f"{name} in the {'north' if north else 'south'} row")
        if orient not in (NORTH_ORIENTS if north else SOUTH_ORIENTS):
            wrong.append(f"{name} {orient}")
    report.check("macro orientation", not wrong,
                 "read data faces the middle band" if not wrong else ", ".join(wrong[:6]))

    # the tag column stands between the quarter groups of each row
    west_groups = [box(design, masters, data[(w, q)])[2] for w in range(4) for q in (0, 2)]
    east_groups = [box(design, masters, data[(w, q)])[0] for w in range(4) for q in (1, 3)]
    tag_boxes = [box(design, masters, name) for name in tags.values()]
    between = all(max(west_groups) <= t[0] and t[2] <= min(east_groups) for t in tag_boxes)
    report.check("tag column", between, "tags between the quarter groups" if between
                 else "a tag macro lies outside the gap between quarter groups")

    # macros inside the core, apart, and clear of cells by the halo
    core = [float(value) for value in settings["core_area"]]
    boxes = {name: box(design, masters, name) for name in macros}
    problems = []
    for name, b in boxes.items():
        if b[0] < core[0] - 1e-3 or b[1] < core[1] - 1e-3 or b[2] > core[2] + 1e-3 or b[3] > core[3] + 1e-3:
            problems.append(f"{name} outside the core")
        if macros[name].get("status") not in ("FIXED", "FIRM"):
            problems.append(f"{name} not fixed")
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlap(boxes[a], boxes[b]) > 0:
                problems.append(f"{a} overlaps {b}")
    intruders = []
    grown = [(name, (b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO)) for name, b in boxes.items()]
    for name, component in design["components"].items():
        if name in macros or component["location"] is None:
            continue
        b = box(design, masters, name)
        for macro, keepout in grown:
            if overlap(b, keepout) > 1e-6:
                intruders.append(f"{name} in the keep-out of {macro}")
                break
    report.check("macro placement", not problems, "inside the core, apart and fixed"
                 if not problems else ", ".join(problems[:6]))
    report.check("keep-outs", not intruders, f"no cell within {HALO} um of a macro"
                 if not intruders else f"{len(intruders)} cells, such as {intruders[0]}")


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(0.0, width) * max(0.0, height)


def check_pins(report, design):
    units = design["units"]
    die = [value / units for value in design["die"]]
    wrong = []
    counted = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        side = next((s for pattern, s in PORT_SIDES if re.fullmatch(pattern, base)), None)
        if side is None:
            wrong.append(f"{name} has no side")
            continue
        if pin["location"] is None:
            wrong.append(f"{name} not placed")
            continue
        x, y = pin["location"][0] / units, pin["location"][1] / units
        edges = {"west": abs(x - die[0]), "east": abs(x - die[2]),
                 "south": abs(y - die[1]), "north": abs(y - die[3])}
        actual = min(edges, key=edges.get)
        layers = VERTICAL if actual in ("north", "south") else HORIZONTAL
        if actual != side:
            wrong.append(f"{name} on the {actual} edge")
        elif pin["layer"] not in layers:
            wrong.append(f"{name} on {pin['layer']}")
        counted[side] += 1
    summary = ", ".join(f"{side} {count}" for side, count in sorted(counted.items()))
    report.check("pin sides", not wrong, summary if not wrong else ", ".join(wrong[:6]))


def check_layers(report, settings):
    layers = tuple(settings.get("routing_layers", []))
    report.check("routing layers", layers == ROUTING_LAYERS,
                 f"signal routing on {'..'.join(layers) or 'nothing recorded'} "
                 f"(target {'..'.join(ROUTING_LAYERS)})")
    clock = settings.get("clock_routing_layers", [])
    inside = len(clock) == 2 and int(clock[0][1:]) >= int(ROUTING_LAYERS[0][1:]) \
        and int(clock[1][1:]) <= int(ROUTING_LAYERS[1][1:])
    report.check("clock routing layers", inside, f"clock routing on {'..'.join(clock)}")


def check_slvt(report, design, masters):
    cells = [c for c in design["components"].values() if not is_macro(masters, c["master"])]
    slvt = sum(1 for c in cells if c["master"].endswith("_SL"))
    share = 100.0 * slvt / max(1, len(cells))
    report.check("slvt share", share <= SLVT_SHARE,
                 f"{slvt} of {len(cells)} cells ({share:.1f}%, at most {SLVT_SHARE}%)")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                    continue
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        return self.masters[self.master(inst)]["pins"].get(pin, "INPUT")

    def clock_source(self, inst, pin, depth=0):
        net = self.pin_net.get((inst, pin))
        if net is None or depth > 64:
            return None
        driver = self.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = self.master(driver[0])
        for through in ("CLK", "A"):
            if re.match(r"(ICG|BUF|INV|HB)", master) and (driver[0], through) in self.pin_net:
                return self.clock_source(driver[0], through, depth + 1)
        return None

    def source_registers(self, inst, pin, depth=3):
        """Registers that feed a pin through at most a few gates."""
        net = self.pin_net.get((inst, pin))
        driver = self.driver.get(net) if net else None
        if driver is None or driver[0] == "PIN" or depth == 0:
            return []
        master = self.master(driver[0])
        if re.match(r"(SDF|DFF|DLL|DHL)", master):
            return [driver[0]]
        found = []
        for input_pin, direction in self.masters[master]["pins"].items():
            if direction == "INPUT" and (driver[0], input_pin) in self.pin_net:
                found += self.source_registers(driver[0], input_pin, depth - 1)
        return found

    def next_scan(self, net, depth=0):
        """Follow a scan net through buffers to the next SI, lockup latch or scan output."""
        if net is None or depth > 16:
            return None
        found = None
        for inst, pin in self.loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found = found or ("PIN", pin)
                continue
            master = self.master(inst)
            if pin == "SI" or (master.startswith("DLL") and pin == "D"):
                return (inst, pin)
            if re.match(r"(BUF|INV|HB)", master) and pin == "A":
                behind = self.next_scan(self.pin_net.get((inst, "Y")), depth + 1)
                if behind and behind[0] != "PIN":
                    return behind
                found = found or behind
        return found


def check_chains(report, design, masters):
    netlist = Netlist(design, masters)
    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    chains = []
    seen = set()
    problems = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        net = netlist.pin_net.get(("PIN", port))
        members = []
        lockups = []
        end = None
        while net is not None:
            step = netlist.next_scan(net)
            if step is None:
                problems.append(f"chain {index} stops after {len(members)} flops")
                break
            inst, pin = step
            if inst == "PIN":
                end = pin
                break
            if inst in seen:
                problems.append(f"chain {index} loops at {inst}")
                break
            seen.add(inst)
            if pin == "D":
                lockups.append((len(members), inst))
                net = netlist.pin_net.get((inst, "Q"))
            else:
                members.append(inst)
                net = netlist.pin_net.get((inst, "QN"))
        if end is None and net is None:
            problems.append(f"chain {index} has no scan input")
        elif end is not None and end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        chains.append((members, lockups, end))

    lengths = [len(members) for members, _, _ in chains]
    report.check("scan chains", not problems and len(chains) == CHAINS,
                 f"{CHAINS} chains from scan_in to scan_out" if not problems else ", ".join(problems[:4]))
    missing = scan_flops - seen
    report.check("scan coverage", not missing,
                 f"{len(seen & scan_flops)} of {len(scan_flops)} scan flops in chains" if not missing
                 else f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check("chain balance", spread <= CHAIN_BALANCE,
                     f"lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}% "
                     f"(at most {100 * CHAIN_BALANCE:.0f}%)")

    # the pclk flops lead one chain, and a lockup latch hands over to clk
    domain = {flop: netlist.clock_source(flop, "CLK") for flop in seen if flop in scan_flops}
    unknown = sorted(flop for flop, clock in domain.items() if clock not in ("clk", "pclk"))
    order_problems = []
    if unknown:
        order_problems.append(f"{len(unknown)} flops on no known clock, such as {unknown[0]}")
    pclk_chains = 0
    for index, (members, lockups, _) in enumerate(chains):
        clocks = [domain.get(flop) for flop in members]
        if "pclk" not in clocks:
            continue
        pclk_chains += 1
        head = clocks.index("clk") if "clk" in clocks else len(clocks)
        if any(clock == "pclk" for clock in clocks[head:]):
            order_problems.append(f"chain {index} has pclk flops after clk flops")
        if head < len(clocks) and not any(position == head for position, _ in lockups):
            order_problems.append(f"chain {index} has no lockup latch between pclk and clk")
    if pclk_chains != 1:
        order_problems.append(f"pclk flops lead {pclk_chains} chains")
    report.check("clock order", not order_problems,
                 "pclk flops at the head of one chain, behind a lockup latch"
                 if not order_problems else ", ".join(order_problems[:4]))

    # no chain may end on the first stage of a synchronizer
    bad_ends = []
    for index, (members, _, _) in enumerate(chains):
        if not members:
            continue
        last = members[-1]
        sources = netlist.source_registers(last, "D")
        if any(domain.get(source, domain.get(last)) != domain.get(last) for source in sources):
            bad_ends.append(f"chain {index} ends on {last}")
    report.check("chain ends", not bad_ends, "no chain ends on a synchronizer's first stage"
                 if not bad_ends else ", ".join(bad_ends))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="placed", required=True, help="placed design")
    parser.add_argument("--pre-repair", required=True, help="design before timing repair")
    parser.add_argument("--settings", required=True, help="settings recorded by the flow")
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lef(args.lef)
        design = read_def(args.placed)
        pre_repair = read_def(args.pre_repair)
        settings = read_settings(args.settings)
        for key in ("core_area", "routing_layers", "clock_routing_layers"):
            if key not in settings:
                raise CheckError(f"{args.settings}: no {key}")
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise CheckError(f"no LEF for {sorted(unknown)[:4]}")
        check_outline(report, design, masters, settings, pre_repair)
        check_macros(report, design, masters, settings)
        check_pins(report, design)
        check_layers(report, settings)
        check_slvt(report, design, masters)
        check_chains(report, design, masters)
    except (OSError, CheckError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check could not run: {error}")
        return 1
    print(f"{'FAIL' if report.failed else 'PASS'} floorplan and scan: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
