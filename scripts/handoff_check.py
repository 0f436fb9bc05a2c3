#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = ("func", "shift")
TEST_INPUTS = ("scan_en", "test_mode")
CASE_VALUE = {"func": "0", "shift": "1"}


class Unparsed(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, good, detail):
        self.lines.append(f"{'pass' if good else 'FAIL'} {name}: {detail}")
        self.failed += not good

    def __len__(self):
        return len(self.lines)


def unescape(name):
    return name.replace("\\", "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# LAYOUT OUTLINE
def bands(points):
    """Rectangles of a rectilinear outline, one for each span between its corners' heights."""
    heights = sorted({y for _, y in points})
    edges = list(zip(points, points[1:] + points[:1]))
    found = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x1 for (x1, y1), (x2, y2) in edges if x1 == x2 and min(y1, y2) < middle < max(y1, y2))
        if len(crossings) % 2:
            raise Unparsed(f"outline {points} is not closed")
        found += [(left, low, right, high) for left, right in zip(crossings[::2], crossings[1::2])]
    return found


def area(rect):
    return max(0, rect[2] - rect[0]) * max(0, rect[3] - rect[1])


def overlap(rect, other):
    return area((max(rect[0], other[0]), max(rect[1], other[1]), min(rect[2], other[2]), min(rect[3], other[3])))


# DEF
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def read_def(path):
    units = None
    outline = None
    pins = {}
    nets = {}
    section = None
    entry = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    outline = list(zip(numbers[::2], numbers[1::2]))
                elif words[0] in ("PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                if section == "PINS":
                    name, pin = pin_entry(text)
                    pins[name] = pin
                else:
                    name = unescape(text.split()[1])
                    nets[name] = "+ ROUTED" in text or "+ FIXED" in text or "+ COVER" in text
    if units is None or outline is None or not pins or not nets:
        raise Unparsed(f"{path}: no UNITS, DIEAREA, PINS or NETS")
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return units, outline, pins, nets


def pin_entry(text):
    match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+", text)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
    if not match or not direction:
        raise Unparsed(f"pin entry: {text[:120]}")
    shapes = set()
    for port in re.split(r"\+\s+PORT\b", text)[1:]:
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        if not place or not layers or place.group(3) not in TRANSFORMS:
            raise Unparsed(f"pin port: {port[:120]}")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *corners in layers:
            x1, y1, x2, y2 = map(int, corners)
            a = TRANSFORMS[orient](x1, y1)
            b = TRANSFORMS[orient](x2, y2)
            shapes.add((layer, x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1])))
    return unescape(match.group(1)), {"direction": direction.group(1), "shapes": shapes}


# LEF
def read_lef(path, units):
    macro = size = None
    pins = {}
    obstructions = {}
    pin = layer = None
    in_obstructions = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif key == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif key == "PIN":
            pin = unescape(words[1])
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
        elif key == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif key == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif key == "OBS":
            in_obstructions = True
            pin = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            try:
                rect = tuple(round(float(value) * units) for value in words[1:5])
            except ValueError:
                raise Unparsed(f"{path}: {line.strip()}")
            if len(rect) != 4 or layer is None:
                raise Unparsed(f"{path}: {line.strip()}")
            if in_obstructions:
                obstructions.setdefault(layer, []).append(rect)
            elif pin:
                pins[pin]["shapes"].add((layer, *rect))
        elif key == "END" and len(words) > 1 and pin and unescape(words[1]) == pin:
            pin = None
        elif key == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
        elif key in ("POLYGON", "VIA"):
            raise Unparsed(f"{path}: {line.strip()}")
    if macro is None or size is None or not pins:
        raise Unparsed(f"{path}: no MACRO, SIZE or PIN")
    return macro, size, pins, obstructions


def check_lef(report, lef, design, def_data):
    units, outline, def_pins, _ = def_data
    macro, size, pins, obstructions = read_lef(lef, units)
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    report.check("lef macro", macro == design, f"MACRO {macro}")
    report.check("lef size", size == (max(xs) - min(xs), max(ys) - min(ys)) and min(xs) == min(ys) == 0,
                 f"{size[0] / units:g} x {size[1] / units:g} um against the DEF's die")

    missing = sorted(set(def_pins) - set(pins))
    extra = sorted(set(pins) - set(def_pins))
    report.check("lef pins", not missing and not extra,
                 f"{len(pins)} pins, {len(def_pins)} in the DEF; missing {missing[:5]}, extra {extra[:5]}")
    moved = [name for name in sorted(set(pins) & set(def_pins))
             if pins[name]["direction"] != def_pins[name]["direction"] or pins[name]["shapes"] != def_pins[name]["shapes"]]
    report.check("lef pin shapes", not moved,
                 f"{len(pins) - len(moved)} pins with the DEF's direction, layer and shapes; differing {moved[:5]}")

    die = bands(outline)
    die_area = sum(area(band) for band in die)
    outside = {layer: sum(area(rect) - sum(overlap(rect, band) for band in die) for rect in rects)
               for layer, rects in obstructions.items()}
    covered = {layer: sum(area(rect) for rect in rects) for layer, rects in obstructions.items()}
    routing = [layer for layer in obstructions if layer.startswith("met")]
    report.check("lef obstructions", routing and not any(outside.values())
                 and all(covered[layer] == die_area for layer in routing),
                 f"{len(obstructions)} layers, each within the die's {len(die)} bands "
                 f"({die_area / units ** 2:.0f} um2); outside {max(outside.values(), default=0) / units ** 2:.0f} um2")
    return pins


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def read_liberty(path):
    tokens = list(liberty_tokens(Path(path).read_text()))
    position = 0

    def group():
        nonlocal position
        name = tokens[position]
        if tokens[position + 1] != "(":
            raise Unparsed(f"{path}: {name} without arguments")
        end = tokens.index(")", position)
        arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
        position = end + 1
        node = {"name": name, "arguments": arguments, "attributes": {}, "groups": []}
        if tokens[position] == ";":
            position += 1
            return node
        if tokens[position] != "{":
            raise Unparsed(f"{path}: {name}({', '.join(arguments)}) is neither a group nor an attribute")
        position += 1
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                end = tokens.index(";", position)
                node["attributes"][tokens[position]] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            else:
                node["groups"].append(group())
        position += 1
        return node

    try:
        library = group()
    except (IndexError, ValueError):
        raise Unparsed(f"{path}: ends inside a group")
    if library["name"] != "library" or position != len(tokens):
        raise Unparsed(f"{path}: not one library group")
    return library


def liberty_pins(node, direction=None):
    for child in node["groups"]:
        if child["name"] == "bus":
            yield from liberty_pins(child, child["attributes"].get("direction"))
        elif child["name"] == "pin":
            yield child["arguments"][0], child["attributes"].get("direction", direction), child


def clock_to_output(pin):
    """Least delay of the pin's clock arcs, at the lightest load and fastest clock."""
    least = None
    for timing in pin["groups"]:
        if timing["name"] != "timing" or timing["attributes"].get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        for table in timing["groups"]:
            if table["name"] not in ("cell_rise", "cell_fall"):
                continue
            for values in table["groups"]:
                if values["name"] == "values":
                    numbers = [float(value) for row in values["arguments"] for value in row.split(",")]
                    least = min(numbers + ([least] if least is not None else []))
    return least


def corner_figures(corner):
    match = re.fullmatch(r"\w\w_(n?)(\d+)C_(\d)v(\d\d)", corner)
    return (-1 if match.group(1) else 1) * float(match.group(2)), float(f"{match.group(3)}.{match.group(4)}")


def check_liberty(report, views, design, lef_pins):
    delays = {}
    for corner in CORNERS:
        library = read_liberty(views / f"{design}_{corner}.lib")
        cells = [group for group in library["groups"] if group["name"] == "cell"]
        temperature, voltage = corner_figures(corner)
        attributes = library["attributes"]
        report.check(f"liberty {corner} library",
                     library["arguments"] == [f"{design}_{corner}"] and [cell["arguments"] for cell in cells] == [[design]]
                     and float(attributes.get("nom_voltage", "nan")) == voltage
                     and float(attributes.get("nom_temperature", "nan")) == temperature,
                     f"library {library['arguments']}, cells {[cell['arguments'] for cell in cells]}, "
                     f"{attributes.get('nom_voltage')} V, {attributes.get('nom_temperature')} C")
        if len(cells) != 1:
            continue
        pins = {name: (direction, pin) for name, direction, pin in liberty_pins(cells[0])}
        signals = {name: pin["direction"].lower() for name, pin in lef_pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
        differing = sorted(name for name in set(pins) | set(signals) if pins.get(name, (None,))[0] != signals.get(name))
        report.check(f"liberty {corner} pins", not differing,
                     f"{len(pins)} pins with the abstract's names and directions; differing {differing[:5]}")
        delays[corner] = {name: clock_to_output(pin) for name, (direction, pin) in pins.items() if direction == "output"}
        report.check(f"liberty {corner} clock arcs", any(delay is not None for delay in delays[corner].values()),
                     f"{sum(delay is not None for delay in delays[corner].values())} outputs with a clock arc")

    if len(delays) == len(CORNERS):
        slow, typical, fast = (delays[corner] for corner in CORNERS)
        timed = sorted(name for name in slow if slow[name] is not None and typical.get(name) is not None
                       and fast.get(name) is not None)
        ordered = [name for name in timed if fast[name] < typical[name] < slow[name]]
        worst = {corner: max((delays[corner][name] for name in timed), default=0) for corner in CORNERS}
        report.check("liberty clock to output", timed and len(ordered) == len(timed),
                     f"ff < tt < ss on {len(ordered)} of {len(timed)} outputs; slowest "
                     + ", ".join(f"{worst[corner]:.3f} ns at {corner[:2]}" for corner in CORNERS)
                     + f"; out of order {sorted(set(timed) - set(ordered))[:5]}")


# SPEF
def read_spef(path):
    design = None
    names = {}
    nets = {}
    in_map = False
    with open(path) as file:
        for line in file:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    raise Unparsed(f"{path}: {line.strip()}")
                name = names.get(words[1], words[1]) if words[1].startswith("*") else words[1]
                if name.startswith("*"):
                    raise Unparsed(f"{path}: {words[1]} is not in the name map")
                nets[unescape(name)] = float(words[2])
            elif in_map and re.match(r"\*\d+\s", line):
                words = line.split()
                if len(words) != 2:
                    raise Unparsed(f"{path}: {line.strip()}")
                names[words[0]] = words[1]
            elif in_map and line.strip():
                in_map = False
    if design is None or not nets:
        raise Unparsed(f"{path}: no *DESIGN or *D_NET")
    return design, nets


def check_spef(report, views, design, def_nets):
    totals = {}
    routed = {name for name, wired in def_nets.items() if wired}
    for corner in CORNERS:
        name, nets = read_spef(views / f"{design}_{corner}.spef")
        missing = sorted(routed - set(nets))
        report.check(f"spef {corner}", name == design and not missing,
                     f"design {name}, {len(nets)} nets; {len(routed)} routed nets of the DEF, "
                     f"{len(missing)} of them missing {missing[:5]}")
        totals[corner] = sum(nets.values())
    slow, typical, fast = (totals[corner] for corner in CORNERS)
    report.check("spef rc rules", slow > typical > fast,
                 "total capacitance " + ", ".join(f"{totals[corner]:.2f} pF at {corner[:2]}" for corner in CORNERS))


# SDC
def sdc_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def object_names(text):
    return [unescape(name) for group in re.findall(r"\[get_\w+\s+\{([^}]*)\}\]", text) for name in group.split()]


def netlist_instances(path):
    found = set()
    for match in re.finditer(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", Path(path).read_text(), re.M):
        found.add(unescape(match.group(1)))
    return found


def check_sdc(report, views, design, limits, lef_pins, netlist):
    clocks = tomllib.loads(Path(limits).read_text()).get("timing", {}).get("clock", [])
    instances = netlist_instances(netlist)
    inputs = {name for name, pin in lef_pins.items() if pin["use"] in ("SIGNAL", "CLOCK") and pin["direction"] == "INPUT"}
    outputs = {name for name, pin in lef_pins.items() if pin["use"] in ("SIGNAL", "CLOCK") and pin["direction"] == "OUTPUT"}
    for mode in MODES:
        commands = sdc_commands(views / f"{design}_{mode}.sdc")
        known = ("current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
                 "set_output_delay", "set_timing_derate", "set_case_analysis", "set_driving_cell", "set_load",
                 "set_max_transition", "set_max_capacitance", "set_max_delay", "set_false_path", "set_units")
        unknown = [command for command in commands if command.split()[0] not in known]
        report.check(f"sdc {mode} commands", f"current_design {design}" in commands and not unknown,
                     f"{len(commands)} commands for {design}; unknown {[command[:60] for command in unknown[:3]]}")

        periods = {}
        for command in commands:
            match = re.match(r"create_clock -name (\S+) -period (\S+)", command)
            if match:
                periods[match.group(1)] = float(match.group(2))
        expected = {}
        for clock in clocks:
            if mode in clock.get("modes", []):
                for name in periods if clock["name"] == "*" else [clock["name"]]:
                    expected[name] = clock["period_ns"]
        report.check(f"sdc {mode} clocks", periods and periods == expected,
                     f"periods {periods}, locked limits {expected}")

        cases = {}
        for command in commands:
            if command.startswith("set_case_analysis"):
                for name in object_names(command):
                    cases[name] = command.split()[1]
        wanted = {name: CASE_VALUE[mode] for name in TEST_INPUTS}
        report.check(f"sdc {mode} case analysis", all(cases.get(name) == value for name, value in wanted.items()),
                     ", ".join(f"{name} = {cases.get(name)}" for name in TEST_INPUTS) + f", expected {CASE_VALUE[mode]}")

        delayed = {"set_input_delay": set(), "set_output_delay": set(), "set_max_delay": set()}
        references = set()
        for command in commands:
            word = command.split()[0]
            if word in ("set_input_delay", "set_output_delay"):
                reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", command)
                if reference:
                    references.add(unescape(reference.group(1)).rsplit("/", 1)[0])
                delayed[word].update(object_names(re.sub(r"-(clock|reference_pin) \[[^]]*\]", "", command)))
            elif word == "set_max_delay":
                delayed[word].update(object_names(command.split("-to")[0]))
        unconstrained = sorted((inputs - set(periods) - delayed["set_input_delay"] - delayed["set_max_delay"])
                               | (outputs - delayed["set_output_delay"]))
        report.check(f"sdc {mode} ports", not unconstrained,
                     f"{len(inputs)} inputs and {len(outputs)} outputs constrained; without a delay {unconstrained[:5]}")
        lost = sorted(references - instances)
        report.check(f"sdc {mode} reference pins", not lost,
                     f"{len(references)} reference registers, all in the netlist; missing {lost[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, help="hand-off folder of one level")
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", type=Path, required=True, help="folder holding final.def, final.gds and final.v")
    parser.add_argument("--limits", required=True, help="locked limits with the clocks of each mode")
    args = parser.parse_args()
    report = Report()
    try:
        for suffix, source in (("gds", "final.gds"), ("v", "final.v")):
            copy = args.views / f"{args.design}.{suffix}"
            same = copy.is_file() and digest(copy) == digest(args.source / source)
            report.check(suffix, same, f"{copy} {'is' if same else 'is not'} a copy of {args.source / source}")
        text = (args.views / f"{args.design}.v").read_text()
        report.check("netlist module", f"module {args.design}" in text, f"module {args.design} declared")
        def_data = read_def(args.source / "final.def")
        lef_pins = check_lef(report, args.views / f"{args.design}.lef", args.design, def_data)
        check_liberty(report, args.views, args.design, lef_pins)
        check_spef(report, args.views, args.design, def_data[3])
        check_sdc(report, args.views, args.design, args.limits, lef_pins, args.views / f"{args.design}.v")
    except (OSError, Unparsed, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        report.check("read", False, f"{type(error).__name__}: {error}")
    print("\n".join(report.lines))
    print(f"handoff {args.views.name}: {len(report) - report.failed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
