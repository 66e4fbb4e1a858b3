#!/usr/bin/env python3
"""Holds a placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys
import tomllib

from floorplan import ROW_HEIGHT, SITE_WIDTH, snap_up

# Targets of the specification. The die area goal is read from the level's sign-off limits.
DIE_ASPECT = (1.4, 1.6)
LEAST_HALO = 40.0
MACRO_TOP_PITCH = 6.9
MACRO_TOP_OFFSET = 0.8
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SCAN_CHAINS = 8
CHAIN_SPREAD = 1.1

X_BANK = "sky130_sram_1kbyte_1rw1r_32x256_8"
STEREO_BANK = "sky130_sram_2kbyte_1rw1r_32x512_8"
PORT1_PINS = re.compile(r"^(addr1|dout1|csb1|clk1)\b")
PORT0_PINS = re.compile(r"^(addr0|dout0|din0|wmask0|csb0|web0|clk0)\b")
FLOP = re.compile(r"__s?e?df[a-z]+_\d+$")
BUFFER = re.compile(r"__(clk)?buf_|__bufbuf_|__clkdlybuf|__dlygate|__dlymetal")
INVERTER = re.compile(r"__(clk)?inv|__bufinv_")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
TIE = re.compile(r"__conb_")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        if not condition:
            self.items.append(text)
        return condition


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": "INPUT", "rects": []}
                elif pin and words[0] == "DIRECTION":
                    masters[macro]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT":
                    masters[macro]["pins"][pin]["rects"].append((layer, *map(float, words[1:5])))
                elif pin and words == ["END", pin]:
                    pin = None
                elif words == ["END", macro]:
                    macro = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def def_sections(path):
    sections = {}
    header = {}
    current = None
    statement = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                    current = words[0]
                    sections[current] = []
                elif words[0] in ("DIEAREA", "UNITS"):
                    header[words[0]] = words
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            statement += words
            if words[-1] == ";":
                sections[current].append(statement[:-1])
                statement = []
    return header, sections


def parse_def(path):
    header, sections = def_sections(path)
    units = float(header["UNITS"][3])
    die = [float(value) / units for value in header["DIEAREA"] if re.fullmatch(r"-?\d+", value)]
    components = {}
    for words in sections.get("COMPONENTS", []):
        name, master = unescape(words[1]), words[2]
        entry = {"master": master, "status": None, "x": 0.0, "y": 0.0, "orient": "N", "halo": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry.update(status=word, x=float(words[i + 2]) / units, y=float(words[i + 3]) / units,
                             orient=words[i + 5])
            elif word == "HALO":
                entry["halo"] = [float(value) / units for value in words[i + 1:i + 5]]
        components[name] = entry
    pins = {}
    for words in sections.get("PINS", []):
        entry = {"net": None, "direction": None, "layer": None, "x": None, "y": None}
        for i, word in enumerate(words):
            if word == "NET":
                entry["net"] = unescape(words[i + 1])
            elif word == "DIRECTION":
                entry["direction"] = words[i + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[i + 1]
            elif word in ("PLACED", "FIXED", "FIRM"):
                entry["x"], entry["y"] = float(words[i + 2]) / units, float(words[i + 3]) / units
        pins[unescape(words[1])] = entry
    nets = {}
    routed_layers = set()
    for words in sections.get("NETS", []):
        text = " ".join(words)
        head, _, rest = text.partition(" + ")
        connections = [(unescape(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[unescape(words[1])] = connections
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))
    blockages = []
    for words in sections.get("BLOCKAGES", []):
        if "PLACEMENT" in words and "SOFT" in words:
            numbers = [float(value) / units for value in words if re.fullmatch(r"-?\d+", value)]
            blockages.append(numbers[:4])
    return {"die": die, "components": components, "pins": pins, "nets": nets, "blockages": blockages,
            "routed_layers": routed_layers}


def box_of(entry, masters):
    width, height = masters[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [entry["x"], entry["y"], entry["x"] + width, entry["y"] + height]


def pin_centroid(entry, masters, pattern):
    master = masters[entry["master"]]
    width, height = master["size"]
    xs, ys = [], []
    for pin, data in master["pins"].items():
        if not pattern.match(pin):
            continue
        for _, x0, y0, x1, y1 in data["rects"]:
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if entry["orient"] in ("FN", "S"):
                x = width - x
            if entry["orient"] in ("FS", "S"):
                y = height - y
            xs.append(entry["x"] + x)
            ys.append(entry["y"] + y)
    return sum(xs) / len(xs), sum(ys) / len(ys)


def gap(first, second):
    """Clear distance between two boxes: along the axis on which they are apart."""
    dx = max(second[0] - first[2], first[0] - second[2])
    dy = max(second[1] - first[3], first[1] - second[3])
    return max(dx, dy)


def check_settings(failures):
    settings = {
        "MACRO_HALO": lambda value: float(value) >= LEAST_HALO,
        "MACRO_TOP_PITCH": lambda value: abs(float(value) - MACRO_TOP_PITCH) < 1e-6,
        "MACRO_TOP_OFFSET": lambda value: abs(float(value) - MACRO_TOP_OFFSET) < 1e-6,
        "SIGNAL_LAYERS": lambda value: value == f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}",
        "PIN_LAYER_SIDE": lambda value: value in SIGNAL_LAYERS,
        "PIN_LAYER_SOUTH": lambda value: value in SIGNAL_LAYERS,
        "SCAN_CHAINS": lambda value: int(value) == SCAN_CHAINS,
    }
    for name, rule in settings.items():
        value = os.environ.get(name)
        failures.check(value is not None and rule(value), f"setting {name} = {value} misses its target")


def die_area_goal(path):
    with open(path, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            return float(goal["min"]), float(goal["max"])
    sys.exit(f"floorplan check: {path} holds no die_area_um2 goal")


def settings_outline():
    """Die and core that floorplan.py makes of CORE_SIZE and CORE_MARGIN."""
    size = os.environ.get("CORE_SIZE", "").split()
    if len(size) != 2:
        return None
    width, height = snap_up(float(size[0]), SITE_WIDTH), snap_up(float(size[1]), ROW_HEIGHT)
    margin = os.environ.get("CORE_MARGIN")
    if margin is None:
        return None
    margin_x, margin_y = snap_up(float(margin), SITE_WIDTH), snap_up(float(margin), ROW_HEIGHT)
    die = [0.0, 0.0, width + 2 * margin_x, height + 2 * margin_y]
    core = [margin_x, margin_y, margin_x + width, margin_y + height]
    return [round(value, 3) for value in die], [round(value, 3) for value in core]


def same_box(first, second):
    return len(first) == len(second) == 4 and all(abs(a - b) < 1e-3 for a, b in zip(first, second))


def check_outline(failures, outline, scan_design, masters, area_goal):
    die, core = outline["die"], outline["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height
    aspect = width / height
    failures.check(area_goal[0] <= area <= area_goal[1],
                   f"die area is {area:.0f} um2, goal {area_goal[0]:.0f} to {area_goal[1]:.0f} um2")
    failures.check(DIE_ASPECT[0] <= aspect <= DIE_ASPECT[1],
                   f"die aspect is {aspect:.3f}, goal {DIE_ASPECT[0]} to {DIE_ASPECT[1]}")

    # The outline is fixed: the flow's settings must give exactly this die and core
    fixed = settings_outline()
    if failures.check(fixed is not None, "settings CORE_SIZE and CORE_MARGIN do not fix the outline"):
        failures.check(same_box(fixed[0], die) and same_box(fixed[1], core),
                       f"settings give die {fixed[0]} and core {fixed[1]}, the outline has die {die} and core {core}")

    # Utilization of the scan netlist is reported only
    used = 0.0
    for entry in scan_design["components"].values():
        width_cell, height_cell = masters[entry["master"]]["size"]
        used += width_cell * height_cell
    utilization = 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))
    return width, height, area, aspect, utilization


def check_macros(failures, design, masters, core, halo):
    macros = {name: entry for name, entry in design["components"].items()
              if masters[entry["master"]]["class"].startswith("BLOCK")}
    boxes = {name: box_of(entry, masters) for name, entry in macros.items()}
    for name, entry in macros.items():
        box = boxes[name]
        failures.check(entry["status"] in ("FIXED", "FIRM"), f"macro {name} is not fixed")
        failures.check(entry["halo"] is not None and min(entry["halo"]) >= halo,
                       f"macro {name} has a halo of {entry['halo']}, under {halo} um")
        above = (box[3] - MACRO_TOP_OFFSET) % MACRO_TOP_PITCH
        failures.check(min(above, MACRO_TOP_PITCH - above) < 0.01,
                       f"macro {name} has its top edge {above:.2f} um off the {MACRO_TOP_PITCH} um grid's offset")
        edge = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        failures.check(edge >= halo, f"macro {name} stands {edge:.1f} um from the core edge")
        for other, other_box in boxes.items():
            if other > name:
                distance = gap(box, other_box)
                failures.check(distance >= 2 * halo,
                               f"macros {name} and {other} stand {distance:.1f} um apart, under {2 * halo} um")

    # Keep-outs: no cell centre inside a macro's halo. Legal cells stand in rows, which the halos cut, so this
    # holds them wholly outside, and it also reads a global placement fairly.
    keepouts = [[box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo] for box in boxes.values()]
    intruders = 0
    for name, entry in design["components"].items():
        if name in macros or entry["status"] is None:
            continue
        box = box_of(entry, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if any(keep[0] < x < keep[2] and keep[1] < y < keep[3] for keep in keepouts):
            intruders += 1
    failures.check(intruders == 0, f"{intruders} cells stand inside macro keep-outs")

    # Orientation: two stacks of x banks, western N and eastern FN, with port 1 toward the channel between them
    x_banks = {name: entry for name, entry in macros.items() if entry["master"] == X_BANK}
    stereo_banks = {name: entry for name, entry in macros.items() if entry["master"] == STEREO_BANK}
    failures.check(len(x_banks) == 6 and len(stereo_banks) == 3,
                   f"found {len(x_banks)} x banks and {len(stereo_banks)} stereo banks")
    columns = sorted({round(entry["x"], 3) for entry in x_banks.values()})
    if not failures.check(len(columns) == 2, f"x banks stand in {len(columns)} columns, not two stacks"):
        return
    channel = (columns[0] + masters[X_BANK]["size"][0] + columns[1]) / 2
    for name, entry in x_banks.items():
        expected = "N" if round(entry["x"], 3) == columns[0] else "FN"
        failures.check(entry["orient"] == expected, f"x bank {name} is {entry['orient']}, not {expected}")
        port1 = pin_centroid(entry, masters, PORT1_PINS)
        port0 = pin_centroid(entry, masters, PORT0_PINS)
        failures.check(abs(port1[0] - channel) < abs(port0[0] - channel),
                       f"x bank {name} turns port 1 away from the lane channel")
    for name, entry in stereo_banks.items():
        failures.check(entry["orient"] == "N", f"stereo bank {name} is {entry['orient']}, not N")
        failures.check(entry["x"] > columns[1], f"stereo bank {name} is not east of the x banks")
        port1 = pin_centroid(entry, masters, PORT1_PINS)
        port0 = pin_centroid(entry, masters, PORT0_PINS)
        failures.check(port1[0] > port0[0], f"stereo bank {name} turns port 1 away from the projector")

    # Soft blockages over the channels between stacked banks
    for group in (x_banks, stereo_banks):
        stacks = {}
        for name, entry in group.items():
            stacks.setdefault(round(entry["x"], 3), []).append(boxes[name])
        for stack in stacks.values():
            stack.sort(key=lambda box: box[1])
            for lower, upper in zip(stack, stack[1:]):
                covered = any(block[0] <= lower[0] and block[2] >= lower[2] and block[1] <= lower[3] + 1
                              and block[3] >= upper[1] - 1 for block in design["blockages"])
                failures.check(covered, f"the channel above the macro at {lower[0]:.1f} {lower[1]:.1f} "
                                        f"has no soft blockage")


def pin_side(name):
    if name.startswith("hit_"):
        return "west"
    if name.startswith("trk_"):
        return "east"
    return "south"


def check_pins(failures, design):
    die = design["die"]
    for name, pin in design["pins"].items():
        if pin["layer"] is None or pin["net"] in (os.environ.get("POWER_NET"), os.environ.get("GROUND_NET")):
            continue
        failures.check(pin["layer"] in SIGNAL_LAYERS, f"pin {name} is on {pin['layer']}")
        side = pin_side(name)
        position = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1]}[side]
        failures.check(position is not None and position < 1.0, f"pin {name} is not on the {side} edge")
    stray = design["routed_layers"] - set(SIGNAL_LAYERS)
    failures.check(not stray, f"signal wires on {sorted(stray)}")


class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.net_of = {}
        self.drivers = {}
        self.outputs = {}
        self.loads = {}
        port_nets = {}
        for name, pin in design["pins"].items():
            if pin["net"]:
                port_nets.setdefault(pin["net"], []).append(name)
        for net, connections in design["nets"].items():
            for comp, pin in connections:
                if comp == "PIN":
                    if design["pins"][pin]["direction"] == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                self.net_of[(comp, pin)] = net
                if self.direction(comp, pin) == "OUTPUT":
                    self.drivers[net] = (comp, pin)
                    self.outputs[comp] = net
                else:
                    self.loads.setdefault(net, []).append((comp, pin))

    def master(self, comp):
        return self.components[comp]["master"]

    def direction(self, comp, pin):
        return self.masters[self.master(comp)]["pins"].get(pin, {}).get("direction", "INPUT")

    def first_input(self, comp):
        for pin in ("A", "CLK", "A_N"):
            if (comp, pin) in self.net_of:
                return self.net_of[(comp, pin)]
        return None

    def clock_port(self, flop):
        pin = "CLK" if (flop, "CLK") in self.net_of else "CLK_N"
        inverted = pin == "CLK_N"
        net = self.net_of.get((flop, pin))
        for _ in range(100):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            comp, _ = driver
            if comp == "PIN":
                return driver[1] if not inverted else driver[1] + " falling"
            master = self.master(comp)
            if CLOCK_GATE.search(master):
                net = self.net_of.get((comp, "CLK"))
            elif INVERTER.search(master):
                inverted = not inverted
                net = self.first_input(comp)
            elif BUFFER.search(master):
                net = self.first_input(comp)
            else:
                return None
        return None

    def data_source(self, flop):
        net = self.net_of.get((flop, "D"))
        for _ in range(100):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            comp, _ = driver
            if comp == "PIN":
                return "port"
            master = self.master(comp)
            if TIE.search(master):
                return "constant"
            if not BUFFER.search(master) and not INVERTER.search(master):
                return comp
            net = self.first_input(comp)
        return None

    def sinks(self, net, inverted=False):
        """Loads of a net through buffers and inverters, each with the parity of the inverters on the way."""
        found = []
        for comp, pin in self.loads.get(net, []):
            if comp != "PIN" and comp in self.outputs and BUFFER.search(self.master(comp)):
                found += self.sinks(self.outputs[comp], inverted)
            elif comp != "PIN" and comp in self.outputs and INVERTER.search(self.master(comp)):
                found += self.sinks(self.outputs[comp], not inverted)
            else:
                found.append((comp, pin, inverted))
        return found


def check_chains(failures, design, masters):
    netlist = Netlist(design, masters)
    flops = [name for name, entry in design["components"].items() if FLOP.search(entry["master"])]
    domain = {flop: netlist.clock_port(flop) for flop in flops}
    first_stages = set()
    for flop in flops:
        source = netlist.data_source(flop)
        if source == "constant" or (source in domain and domain[source] != domain[flop]):
            first_stages.add(flop)
    pclk_chains = {int(value) for value in os.environ.get("SCAN_PCLK_CHAINS", "7").split()}

    seen = {}
    lengths = {}
    for index in range(SCAN_CHAINS):
        start = design["pins"].get(f"scan_in[{index}]")
        if not failures.check(start is not None and start["net"], f"scan_in[{index}] is not connected"):
            continue
        net = start["net"]
        chain = []
        while True:
            sinks = netlist.sinks(net)
            scan_inputs = [comp for comp, pin, inverted in sinks if pin == "SCD" and not inverted]
            if any(comp == "PIN" and pin == f"scan_out[{index}]" and not inverted for comp, pin, inverted in sinks):
                break
            if not failures.check(len(scan_inputs) == 1,
                                  f"chain {index} forks or stops after {len(chain)} flops ({len(scan_inputs)} next)"):
                break
            flop = scan_inputs[0]
            if not failures.check(flop not in seen, f"flop {flop} is on chains {seen.get(flop)} and {index}"):
                break
            seen[flop] = index
            chain.append(flop)
            net = netlist.net_of.get((flop, "Q"))
        expected = "pclk" if index in pclk_chains else "clk"
        domains = {domain.get(flop) for flop in chain}
        failures.check(domains == {expected}, f"chain {index} holds flops of {sorted(map(str, domains))}, "
                                              f"not only {expected}")
        if chain:
            failures.check(chain[-1] not in first_stages,
                           f"chain {index} ends on a synchronizer's first stage, {chain[-1]}")
        lengths.setdefault(expected, []).append(len(chain))
    missing = [flop for flop in flops if flop not in seen]
    failures.check(not missing, f"{len(missing)} flops are on no chain, such as {missing[:3]}")
    for clock, counts in lengths.items():
        if counts and min(counts):
            failures.check(max(counts) / min(counts) <= CHAIN_SPREAD,
                           f"{clock} chains hold from {min(counts)} to {max(counts)} flops")

    # scan_en reaches every scan enable through buffers of its own
    enable = design["pins"].get("scan_en", {}).get("net")
    tree = netlist.sinks(enable) if enable else []
    reached = {comp for comp, pin, inverted in tree if pin == "SCE" and not inverted}
    bare = [flop for flop in flops if flop not in reached]
    failures.check(not bare, f"{len(bare)} flops take their scan enable from elsewhere than scan_en's tree")
    other = [(comp, pin) for comp, pin, inverted in tree if pin != "SCE" or inverted]
    failures.check(not other, f"scan_en's tree also drives {other[:3]}")
    return lengths, len(first_stages)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="the flow's folder of stage results")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True, help="the level's sign-off limits, with the die area goal")
    parser.add_argument("--outline", help="outline to check in place of the flow's 2_1_outline.json")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    area_goal = die_area_goal(args.limits)
    with open(args.outline or os.path.join(args.results, "2_1_outline.json")) as outline_file:
        outline = json.load(outline_file)
    scan_design = parse_def(os.path.join(args.results, "2_2_scan.def"))
    design = parse_def(args.placed)
    halo = float(os.environ.get("MACRO_HALO", LEAST_HALO))

    failures = Failures()
    check_settings(failures)
    width, height, area, aspect, utilization = check_outline(failures, outline, scan_design, masters, area_goal)
    failures.check(design["die"] == outline["die"], "the placed die differs from the floorplan's")
    check_macros(failures, design, masters, outline["core"], halo)
    check_pins(failures, design)
    lengths, first_stages = check_chains(failures, design, masters)

    print(f"floorplan check: die {width:.2f} x {height:.2f} um, area {area:.0f} um2, aspect {aspect:.3f}, "
          f"utilization {utilization:.2f}% (reported), chains "
          + ", ".join(f"{clock} {counts}" for clock, counts in lengths.items())
          + f", {first_stages} synchronizer first stages")
    for text in failures.items:
        print(f"FAIL {text}")
    if failures.items:
        sys.exit(1)
    print("floorplan check: pass")


if __name__ == "__main__":
    main()
