#!/usr/bin/env python3
"""Read a block's abstract back and hold it to the routed DEF and netlist it came from."""

import argparse
import re
import sys

TOLERANCE_UM = 0.001


# ABSTRACT
def read_lef(path):
    macro = None
    pins = {}
    obstructions = set()
    size = None
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path} holds more than one macro")
                macro = words[1]
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
                pins[words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if section == "obs":
                    obstructions.add(layer)
            elif words[0] == "RECT" and section == "pin":
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                section = None
                pin = None
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
    if macro is None or size is None:
        raise ValueError(f"{path} has no macro with a size")
    return macro, size, pins, obstructions


# ROUTED DEF
# The die and every signal pin with its placed shapes, up to the end of the PINS section
def transform(orientation, x, y, rect):
    x1, y1, x2, y2 = rect
    corners = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
        "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1),
    }[orientation]
    return (x + corners[0], y + corners[1], x + corners[2], y + corners[3])


def read_def(path):
    units = None
    die = None
    pins = {}
    with open(path) as def_file:
        inside = False
        text = ""
        for line in def_file:
            if not inside:
                match = re.match(r"^\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                if re.match(r"^PINS \d+", line):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            text += line
    if units is None or die is None or not text:
        raise ValueError(f"{path}: no units, die area or PINS section")
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not placed or not shapes:
            raise ValueError(f"{path}: cannot read the placement of pin {name}")
        x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        pins[name] = [(layer, tuple(value / units for value in
                                    transform(orientation, x, y, tuple(int(v) for v in rect))))
                      for layer, *rect in shapes]
    die_um = tuple(value / units for value in die)
    return die_um, pins


# NETLIST PORTS
def read_ports(path, module):
    ports = []
    with open(path) as netlist:
        inside = False
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if match:
                kind, high, low, name = match.groups()
                if high is None:
                    ports.append(name)
                else:
                    step = 1 if int(high) >= int(low) else -1
                    ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            elif re.match(r"^\s*(wire|endmodule)\b", line) or re.match(r"^\s*\S+\s+\S+\s*\(", line):
                break
    if not ports:
        raise ValueError(f"{path}: no ports of module {module}")
    return ports


def edge_of(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    edges = []
    if abs(y1) < TOLERANCE_UM:
        edges.append("S")
    if abs(y2 - height) < TOLERANCE_UM:
        edges.append("N")
    if abs(x1) < TOLERANCE_UM:
        edges.append("W")
    if abs(x2 - width) < TOLERANCE_UM:
        edges.append("E")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--signal-layers", nargs="+", required=True)
    parser.add_argument("--edges", nargs="+", required=True, choices="N S E W".split())
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--obstructions", nargs="+", required=True, help="routing layers closed")
    args = parser.parse_args()

    misses = []
    try:
        macro, size, pins, obstructions = read_lef(args.lef)
        die, placed = read_def(args.def_path)
        ports = read_ports(args.netlist, macro)
    except (OSError, ValueError) as error:
        sys.exit(f"check_lef: {error}")

    # Size against the die
    die_size = (die[2] - die[0], die[3] - die[1])
    if any(abs(a - b) > TOLERANCE_UM for a, b in zip(size, die_size)):
        misses.append(f"size {size[0]} by {size[1]} um, die {die_size[0]} by {die_size[1]} um")

    # Signal pins against the ports and the placed pins
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if len(signals) != len(ports):
        misses.append(f"{len(signals)} signal pins, {len(ports)} ports in the netlist")
    for name in sorted(set(ports) - set(signals)):
        misses.append(f"port {name} has no pin")
    for name in sorted(set(signals) - set(ports)):
        misses.append(f"pin {name} is no port of the netlist")
    for name, pin in sorted(signals.items()):
        if not pin["shapes"]:
            misses.append(f"pin {name} has no shape")
            continue
        for layer, rect in pin["shapes"]:
            if layer not in args.signal_layers:
                misses.append(f"pin {name} on {layer}")
            if not set(edge_of(rect, size)) & set(args.edges):
                misses.append(f"pin {name} at {rect} lies on none of the edges {' '.join(args.edges)}")
        if name not in placed:
            misses.append(f"pin {name} is not placed in the DEF")
            continue
        ours = sorted(pin["shapes"])
        theirs = sorted(placed[name])
        if len(ours) != len(theirs) or any(
                a[0] != b[0] or any(abs(p - q) > TOLERANCE_UM for p, q in zip(a[1], b[1]))
                for a, b in zip(ours, theirs)):
            misses.append(f"pin {name} at {ours}, placed at {theirs}")

    # Supply pins and obstructions
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        found = [pin for pin in supplies.values() if pin["use"] == use]
        if not found:
            misses.append(f"no {use.lower()} pin")
        for layer in args.supply_layers:
            if not any(shape_layer == layer for pin in found for shape_layer, _ in pin["shapes"]):
                misses.append(f"no {use.lower()} shape on {layer}")
    routing = {layer for layer in obstructions if re.match(r"^M\d+$", layer)}
    for layer in sorted(set(args.obstructions) - routing):
        misses.append(f"{layer} is not obstructed")
    for layer in sorted(routing - set(args.obstructions)):
        misses.append(f"{layer} is obstructed")
    for layer in sorted(set(args.supply_layers) & obstructions - set(args.obstructions)):
        misses.append(f"supply layer {layer} is obstructed")

    for miss in misses[:40]:
        print(f"check_lef: {miss}")
    verdict = "FAIL" if misses else "pass"
    print(f"check_lef: {macro}: {len(signals)} signal pins on {' '.join(sorted({l for p in signals.values() for l, _ in p['shapes']}))}, "
          f"{len(supplies)} supply pins, size {size[0]} by {size[1]} um, obstructions on "
          f"{' '.join(sorted(routing, key=lambda name: int(name[1:])))}, {len(misses)} misses: {verdict}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
