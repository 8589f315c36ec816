#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict, deque

# TARGETS
# The bank's 54% is its target once routed, before fill. The placed bank has no clock tree or
# hold buffers yet, which its floorplan plans at 240 um2, 0.9 point. The band, one point either
# way, holds both: the bank reads 53.6% placed and 54.1% routed. A die two of the floorplan's
# 2.16 um height steps taller or shorter moves either figure 1.5 points or more, out of it.
UTILIZATION_TARGET = {"icache_bank": 54.0, "icache": None}
UTILIZATION_BAND = 1.0
TOP_SIGNAL_LAYER = {"icache_bank": "M5", "icache": "M7"}
TOP_SUPPLY_LAYER = {"icache_bank": "M5", "icache": "M9"}
MACRO_HALO = 2.0
MAX_CHAIN = 600
CHAINS = {"icache_bank": range(0, 4), "icache": range(32, 37)}
BANK_CHANNEL = (20.0, 30.0)
TOP_CHANNEL_MAX = 12.0

# South edge of the top, west to east, in the order of the core's front-end spine
SPINE_GROUPS = [
    ("fill and credits", r"fill_"),
    ("miss requests", r"miss_"),
    ("snoops and responses", r"snoop_"),
    ("ITLB tag", r"itlb_"),
    ("fetch requests", r"fetch_req_"),
    ("fetch data", r"fetch_rsp_"),
]

# Cells that pass a signal straight on, input first
PASS_PINS = [(r"^(BUF|HB)", "A", "Y"), (r"^(INV|CKINV)", "A", "Y"), (r"^ICG", "CLK", "GCLK")]

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


# READING
def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def section(text, name):
    match = re.search(r"^%s\b.*?^END %s" % (name, name), text, re.M | re.S)
    return match.group(0) if match else ""


def statements(block):
    body = block.split(";", 1)[1] if ";" in block else ""
    return [item.strip() for item in body.split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if not place:
            raise SystemExit("unplaced instance %s" % words[1])
        components[words[1]] = {
            "master": words[2],
            "x": float(place.group(2)) / units,
            "y": float(place.group(3)) / units,
            "orient": place.group(4),
        }

    pins = {}
    for item in statements(section(text, "PINS")):
        if "+ SPECIAL" in item:
            continue
        name = item.split()[1]
        layer = re.search(r"LAYER (\w+)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if not place:
            raise SystemExit("pin %s is not placed" % name)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units,
            "y": float(place.group(3)) / units,
        }

    nets = {}
    for item in statements(section(text, "NETS")):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])

    # Layers with rails and straps; via stacks leave only pads and patches on the layers they pass
    supply_layers = {layer for layer, width in re.findall(
        r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN|RING)", section(text, "SPECIALNETS"))
        if int(width) > 0}
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "supply_layers": supply_layers}


# CONNECTIVITY
class Netlist:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        self.loads = defaultdict(list)
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net

    def terms(self, net):
        return self.design["nets"].get(net, [])

    def through(self, inst, pin):
        master = self.design["components"].get(inst, {}).get("master", "")
        for pattern, input_pin, output_pin in PASS_PINS:
            if re.match(pattern, master) and pin == input_pin:
                return output_pin
        return None

    # Loads of a net, seen through buffers, inverters and clock gates
    def far_loads(self, net):
        found = []
        queue = deque([net])
        seen = {net}
        while queue:
            for inst, pin in self.terms(queue.popleft()):
                if inst == "PIN":
                    found.append(("PIN", pin))
                    continue
                output = self.through(inst, pin)
                if output:
                    next_net = self.net_of.get((inst, output))
                    if next_net and next_net not in seen:
                        seen.add(next_net)
                        queue.append(next_net)
                else:
                    found.append((inst, pin))
        return found

    # The port that a pin's signal comes from, through the same cells
    def source_port(self, inst, pin):
        net = self.net_of.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for other_inst, other_pin in self.terms(net):
                if other_inst == "PIN":
                    return other_pin
                master = self.design["components"].get(other_inst, {}).get("master", "")
                for pattern, input_pin, output_pin in PASS_PINS:
                    if re.match(pattern, master) and other_pin == output_pin:
                        driver = (other_inst, input_pin)
            if driver is None:
                return net
            net = self.net_of.get(driver)
        return None


# CHECKS
class Checks:
    def __init__(self):
        self.failures = 0
        self.figures = []

    def report(self, ok, what, detail=""):
        print("%-4s %s%s" % ("ok" if ok else "FAIL", what, (": " + detail) if detail else ""))
        if not ok:
            self.failures += 1


def macros_of(design, sizes):
    found = {}
    for name, inst in design["components"].items():
        if inst["master"].startswith("fakeram") or inst["master"] == "icache_bank":
            width, height = sizes[inst["master"]]
            found[name] = dict(inst, box=(inst["x"], inst["y"], inst["x"] + width, inst["y"] + height))
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(checks, level, design, sizes):
    lx, ly, ux, uy = design["die"]
    die = (ux - lx) * (uy - ly)
    used = sum(sizes[inst["master"]][0] * sizes[inst["master"]][1]
               for inst in design["components"].values())
    utilization = 100.0 * used / die
    target = UTILIZATION_TARGET[level]
    detail = "%.1f%% of the die's %.0f um2" % (utilization, die)
    ok = True
    if target:
        low, high = target - UTILIZATION_BAND, target + UTILIZATION_BAND
        ok = low <= utilization <= high
        detail += ", target %.0f%% once routed, %.0f%% to %.0f%% allowed" % (target, low, high)
    checks.report(ok, "utilization", detail)
    checks.figures += [("utilization_pct", "%.2f" % utilization), ("die_area_um2", "%.1f" % die)]


def check_keepouts(checks, design, sizes, macros):
    inside = []
    for name, inst in design["components"].items():
        if name in macros:
            continue
        width, height = sizes[inst["master"]]
        box = (inst["x"], inst["y"], inst["x"] + width, inst["y"] + height)
        for macro_name, macro in macros.items():
            mx0, my0, mx1, my1 = macro["box"]
            halo = (mx0 - MACRO_HALO + 0.001, my0 - MACRO_HALO + 0.001,
                    mx1 + MACRO_HALO - 0.001, my1 + MACRO_HALO - 0.001)
            if overlaps(box, halo):
                inside.append("%s by %s" % (name, macro_name))
    checks.report(not inside, "no cell within %.0f um of a macro" % MACRO_HALO,
                  "%d, such as %s" % (len(inside), inside[0]) if inside else "")


# The channel from each macro to its neighbour east and to its neighbour north: the nearest
# macro that way among those that overlap it by over 1 um across
def neighbour_gaps(macros):
    horizontal = []
    vertical = []
    for a in macros.values():
        ax0, ay0, ax1, ay1 = a["box"]
        east = []
        north = []
        for b in macros.values():
            bx0, by0, bx1, by1 = b["box"]
            if bx0 >= ax1 - 0.001 and min(ay1, by1) - max(ay0, by0) > 1.0:
                east.append(bx0 - ax1)
            if by0 >= ay1 - 0.001 and min(ax1, bx1) - max(ax0, bx0) > 1.0:
                north.append(by0 - ay1)
        if east:
            horizontal.append(min(east))
        if north:
            vertical.append(min(north))
    return horizontal, vertical


def check_macros(checks, level, design, macros):
    wrong = [n for n, m in macros.items() if m["orient"] not in ("N", "FN")]
    checks.report(not wrong, "macros R0 or MY", ", ".join(wrong))
    if level == "icache":
        flipped = [n for n, m in macros.items() if m["orient"] != "N"]
        ok = len(macros) == 8 and not flipped
        checks.report(ok, "eight banks, none flipped",
                      "" if ok else "%d banks, flipped: %s" % (len(macros), ", ".join(flipped)))
        horizontal, vertical = neighbour_gaps(macros)
        widest = max(horizontal + vertical, default=0.0)
        checks.report(widest <= TOP_CHANNEL_MAX, "bank channels at most %.0f um" % TOP_CHANNEL_MAX,
                      "widest %.3f um" % widest)
        checks.figures.append(("widest_bank_channel_um", "%.3f" % widest))
        return

    # An SRAM's pins are on its west edge in R0 and on its east edge in MY, and must face a
    # channel rather than the die edge or another macro
    lx, ly, ux, uy = design["die"]
    blocked = []
    for name, macro in macros.items():
        x0, y0, x1, y1 = macro["box"]
        edge = x0 if macro["orient"] == "N" else x1
        if edge <= lx + 0.001 or edge >= ux - 0.001:
            blocked.append(name + " faces the die edge")
            continue
        for other_name, other in macros.items():
            if other_name == name:
                continue
            ox0, oy0, ox1, oy1 = other["box"]
            if min(y1, oy1) - max(y0, oy0) <= 0:
                continue
            space = x0 - ox1 if macro["orient"] == "N" else ox0 - x1
            if -0.001 <= space < BANK_CHANNEL[0]:
                blocked.append("%s faces %s at %.1f um" % (name, other_name, space))
    checks.report(not blocked, "SRAM pins face the channels", "; ".join(blocked[:3]))

    # A channel lies between a mirrored column and an unmirrored one east of it
    data = [m for m in macros.values() if m["master"] == "fakeram7_64x256"]
    channels = set()
    for west in data:
        for east in data:
            if west["orient"] != "FN" or east["orient"] != "N":
                continue
            if min(west["box"][3], east["box"][3]) - max(west["box"][1], east["box"][1]) <= 0:
                continue
            gap = east["box"][0] - west["box"][2]
            if gap > 0 and not any(m["box"][0] >= west["box"][2] - 0.001 and m["box"][2] <= east["box"][0] + 0.001
                                   and m is not west and m is not east for m in data):
                channels.add(round(gap, 3))
    ok = len(channels) == 1 and BANK_CHANNEL[0] <= min(channels) <= BANK_CHANNEL[1]
    checks.report(ok, "data channels %.0f to %.0f um" % BANK_CHANNEL,
                  ", ".join("%.3f um" % c for c in sorted(channels)))
    checks.figures += [("data_channel_um", "%.3f" % c) for c in sorted(channels)]


def check_pins(checks, level, design):
    lx, ly, ux, uy = design["die"]
    pins = design["pins"]
    top_layer = TOP_SIGNAL_LAYER[level]
    high = [n for n, p in pins.items() if LAYERS.index(p["layer"]) > LAYERS.index(top_layer)]
    checks.report(not high, "pins at or under %s" % top_layer, ", ".join(high[:5]))

    if level == "icache_bank":
        off = [n for n, p in pins.items() if abs(p["y"] - ly) > 0.1 or p["layer"] != "M5"]
        checks.report(not off, "every bank pin on the south edge on M5",
                      "%d off, such as %s" % (len(off), off[0]) if off else "")
        return

    spans = []
    for title, prefix in SPINE_GROUPS:
        group = {n: p for n, p in pins.items() if n.startswith(prefix)}
        off = [n for n, p in group.items() if abs(p["y"] - ly) > 0.1]
        checks.report(group and not off, "%s on the south edge" % title,
                      "%d off, such as %s" % (len(off), off[0]) if off else "")
        if group:
            xs = [p["x"] for p in group.values()]
            spans.append((title, min(xs), max(xs)))
    ordered = all(spans[i][2] < spans[i + 1][1] for i in range(len(spans) - 1))
    checks.report(ordered, "spine order west to east",
                  ", ".join("%s %.0f-%.0f" % span for span in spans))

    axi = {n: p for n, p in pins.items() if n.startswith("s_axi_")}
    off = [n for n, p in axi.items() if abs(p["x"] - lx) > 0.1]
    checks.report(axi and not off, "AXI4-Lite on the west edge",
                  "%d off, such as %s" % (len(off), off[0]) if off else "")


def check_scan(checks, level, design):
    netlist = Netlist(design)
    components = design["components"]
    pins = design["pins"]
    lengths = []
    for bit in CHAINS[level]:
        start = "scan_in[%d]" % bit
        end = "scan_out[%d]" % bit
        net = netlist.net_of.get(("PIN", start))
        flops = []
        clocks = set()
        problem = None
        while problem is None:
            loads = [t for t in netlist.far_loads(net) if t[1] == "SI" or t == ("PIN", end)]
            if loads == [("PIN", end)]:
                break
            if len(loads) != 1:
                problem = "%d scan loads after %d flops" % (len(loads), len(flops))
                break
            flop = loads[0][0]
            if flop in flops:
                problem = "loop at %s" % flop
                break
            flops.append(flop)
            clocks.add(netlist.source_port(flop, "CLK"))
            net = netlist.net_of.get((flop, "QN"))
        if problem is None and len(clocks) != 1:
            problem = "clocks %s" % ", ".join(sorted(str(c) for c in clocks))
        if problem is None and len(flops) > MAX_CHAIN:
            problem = "%d flops" % len(flops)
        checks.report(problem is None, "chain %s to %s" % (start, end),
                      problem or "%d flops on %s" % (len(flops), clocks.pop()))
        lengths.append(len(flops))

    flops = [n for n, c in components.items() if c["master"].startswith("SDFH")]
    plain = [n for n, c in components.items() if re.match(r"^DFF", c["master"])]
    checks.report(not plain and sum(lengths) == len(flops), "every flop on a chain",
                  "%d of %d scan flops chained, %d without scan" % (sum(lengths), len(flops), len(plain)))

    if level == "icache":
        wrong = []
        for bit in range(32):
            bank, index = divmod(bit, 4)
            block = "u_bank%d" % bank
            into = netlist.far_loads(netlist.net_of.get(("PIN", "scan_in[%d]" % bit)))
            out = netlist.far_loads(netlist.net_of.get((block, "scan_out[%d]" % index)))
            if (block, "scan_in[%d]" % index) not in into or ("PIN", "scan_out[%d]" % bit) not in out:
                wrong.append("bit %d" % bit)
        checks.report(not wrong, "bank chains on scan_in and scan_out [31:0]", ", ".join(wrong[:4]))


def read_text(path):
    with open(path) as source:
        return source.read()


def check_layers(checks, level, design, root):
    settings = read_text(os.path.join(root, "flow", "common.tcl"))
    found = re.search(r"set top_signal_layer \[dict get \{([^}]*)\} \$level\]", settings)
    layers = dict(zip(*[iter(found.group(1).split())] * 2)) if found else {}
    checks.report(layers.get(level) == TOP_SIGNAL_LAYER[level],
                  "flow routes signals up to %s" % TOP_SIGNAL_LAYER[level],
                  "flow/common.tcl gives %s" % layers.get(level))
    used = sorted(design["supply_layers"], key=LAYERS.index)
    highest = TOP_SUPPLY_LAYER[level]
    ok = bool(used) and used[-1] == highest
    if level == "icache":
        ok = ok and "M8" in used and not {"M6", "M7"} & set(used)
    checks.report(ok, "supply grid up to %s" % highest, "wires on %s" % " ".join(used))


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed level and the layout scripts to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TOP_SIGNAL_LAYER))
    parser.add_argument("--def", dest="def_file", help="DEF to check, else FOLDER/3_place.def")
    parser.add_argument("--csv", help="also write utilization and channel widths to this CSV")
    parser.add_argument("folder", help="the level's layout folder, such as build/flow/icache_bank")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
    lefs += [os.path.join(platform, "fakeram7_64x256.lef"), os.path.join(platform, "fakeram7_64x28.lef")]
    if args.level == "icache":
        lefs.append(os.path.join(os.path.dirname(os.path.abspath(args.folder)), "icache_bank",
                                 "icache_bank.lef"))
    def_file = args.def_file or os.path.join(args.folder, "3_place.def")
    for path in lefs + [def_file]:
        if not os.path.isfile(path):
            print("FAIL missing %s" % path)
            return 1

    sizes = read_lef_sizes(lefs)
    design = read_def(def_file)
    macros = macros_of(design, sizes)
    checks = Checks()
    print("%s: %s" % (args.level, def_file))
    check_utilization(checks, args.level, design, sizes)
    check_keepouts(checks, design, sizes, macros)
    check_macros(checks, args.level, design, macros)
    check_pins(checks, args.level, design)
    check_scan(checks, args.level, design)
    check_layers(checks, args.level, design, root)
    print("%s: %d failed" % (args.level, checks.failures))
    if args.csv:
        with open(args.csv, "w") as table:
            table.write("level,database,figure,value\n")
            for name, value in checks.figures:
                table.write("%s,%s,%s,%s\n" % (args.level, os.path.basename(def_file), name, value))
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
