import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

try:
    import odb
except ImportError:
    odb = None

SCALE = 1.25
DROP_LIMIT_PCT = 2.0
SHARE_LIMIT = 0.70
WORST_CELLS = 10
NETS = ("VDD", "VSS")
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
CORNER_NAME = re.compile(r"\b(?:slow|typ|fast)_(\d+)p(\d+)V_m?\d+C\b")
RESISTOR_COUNT = re.compile(r"Net\s*:\s*(\S+)\s*\n(?:.*\n){0,4}?Number of resistors\s*:\s*(\d+)")

# bucket size for the geometry searches, in um
CELL = 10.0
TOLERANCE = 0.002

# a segment that runs across a long strap or rail sees a local cross-section of twice this, in um,
# rather than the whole length of the metal
REACH = 30.0

# the analysis merges nearby nodes, so a via's nodes can sit up to about half a node pitch from its
# cuts, and vias closer than VIA_GAP to each other count as one array
VIA_REACH = 3.0
VIA_GAP = 1.5


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="text table to write, for runs/")
    parser.add_argument("--config", default="signoff/gunnel_rc.toml")
    parser.add_argument("--signoff", default="build/signoff/gunnel_rc")
    parser.add_argument("--odb", default="build/final/gunnel_rc.odb")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=list(NETS))
    return parser.parse_args()


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise CheckError(f"{where}: {text!r} is not finite")
    return value


def cells(low, high):
    return range(math.floor(low / CELL), math.floor(high / CELL) + 1)


def merge_intervals(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1] + TOLERANCE:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


# report of the sign-off run

def figure(report, name):
    for source in [report.get("figures") or {}] + [check.get("figures") or {} for check in (report.get("checks") or {}).values()]:
        if name in source:
            return source[name]
    return None


def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    try:
        with open(path) as file:
            report = json.load(file)
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: {error}")
    checks = report.get("checks") or {}
    for name in ("power", "ir"):
        if name not in checks:
            raise CheckError(f"{path} has no {name} check")
    power_mw = figure(report, "power_mw")
    if not isinstance(power_mw, (int, float)) or power_mw <= 0:
        raise CheckError(f"{path} has no power_mw figure")
    drop_mv = figure(report, "ir_drop_mv")
    drop_pct = figure(report, "ir_drop_pct")
    ratio = None
    if isinstance(drop_mv, (int, float)) and isinstance(drop_pct, (int, float)) and drop_mv > 0 and drop_pct > 0:
        ratio = drop_mv / drop_pct / 10.0
    pad_mw = figure(report, "pad_power_mw")
    if not isinstance(pad_mw, (int, float)):
        pad_mw = None
    corners = set(CORNER_NAME.findall(json.dumps([checks["power"], checks["ir"]])))
    return power_mw, pad_mw, ratio, corners


def corner_volts(match):
    return float(f"{match[0]}.{match[1]}")


def configuration(path):
    # the file and those it includes, in the order that sign-off reads them
    documents = []
    pending = [path]
    while pending:
        name = pending.pop(0)
        if not os.path.isfile(name):
            raise CheckError(f"{name} is missing")
        with open(name, "rb") as file:
            try:
                document = tomllib.load(file)
            except tomllib.TOMLDecodeError as error:
                raise CheckError(f"{name}: {error}")
        documents.append(document)
        include = document.get("include", [])
        pending += [include] if isinstance(include, str) else include
    return documents


def power_sources(path):
    # each rail's feed points, from the first file that gives them
    sources = {}
    for document in configuration(path):
        for net, points in document.get("power", {}).get("sources", {}).items():
            sources.setdefault(net, points)
    return sources


def configured_corner(path):
    # the corner of [power], or else the typical one, which is the command's default
    documents = configuration(path)
    chosen = [document["power"]["corner"] for document in documents if "corner" in document.get("power", {})]
    names = [corner["name"] for document in documents for corner in document.get("corner", [])]
    if chosen:
        name = chosen[0]
        source = f"the corner {name} of [power] in {path}"
    else:
        typical = [name for name in names if name.startswith("typ")]
        if len(typical) != 1:
            raise CheckError(f"{path} sets no [power] corner and has no single typical corner")
        name = typical[0]
        source = f"the typical corner {name} of {path}, the command's default, as [power] names none"
    match = CORNER_NAME.fullmatch(name)
    if match is None:
        raise CheckError(f"the corner name {name} gives no supply voltage")
    return corner_volts(match.groups()), source


def supply_voltage(report_corners, ratio, config):
    if len(report_corners) > 1:
        raise CheckError("report.json names more than one corner in its power and ir checks")
    if report_corners:
        match = report_corners.pop()
        supply = corner_volts(match)
        source = f"the corner {match[0]}p{match[1]}V named in report.json's power and ir checks"
    else:
        supply, source = configured_corner(config)
    if ratio is None:
        return supply, f"{source}; report.json has no ir_drop_mv and ir_drop_pct to confirm it"

    # the figures are rounded, so they confirm the supply only roughly
    if abs(ratio - supply) > 0.03 * supply:
        raise CheckError(f"the supply of {supply:.2f} V from {source} disagrees with report.json's ir_drop_mv / ir_drop_pct ({ratio:.4f} V)")
    return supply, f"{source}; report.json's ir_drop_mv / ir_drop_pct gives {ratio:.3f} V"


def resistor_counts(folder):
    counts = {}
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        if name.endswith(".csv") or not os.path.isfile(path):
            continue
        with open(path, errors="replace") as file:
            for net, count in RESISTOR_COUNT.findall(file.read()):
                counts[net] = int(count)
    return counts


# technology limits

def read_limits(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as file:
        text = "\n".join(line.split("#")[0] for line in file)
    limits = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if kind is None or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        if density is None:
            continue
        limits[name] = number(density.group(1).strip(), f"{path}: DCCURRENTDENSITY of {name}")
    if not limits:
        raise CheckError(f"{path} gives no DCCURRENTDENSITY")
    return limits


# database geometry

class Geometry:
    def __init__(self, path, net_names):
        if odb is None:
            raise CheckError("the odb module is missing: run this script with openroad -python")
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        chip = database.getChip()
        if chip is None or chip.getBlock() is None:
            raise CheckError(f"{path} holds no design")
        self.block = chip.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        die = self.block.getDieArea()
        self.die = tuple(value / self.dbu for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))

        # routing levels, and the cut layer above each routing layer
        self.level = {}
        self.cut_above = {}
        routing = None
        for layer in database.getTech().getLayers():
            if layer.getType() == "ROUTING":
                self.level[layer.getName()] = layer.getRoutingLevel()
                routing = layer.getName()
            elif layer.getType() == "CUT" and routing is not None and routing not in self.cut_above:
                self.cut_above[routing] = layer.getName()

        self.nets = {}
        for name in net_names:
            net = self.block.findNet(name)
            if net is None:
                raise CheckError(f"{path} has no net {name}")
            self.nets[name] = self.read_net(net)

    def rect(self, box):
        return (box.xMin() / self.dbu, box.yMin() / self.dbu, box.xMax() / self.dbu, box.yMax() / self.dbu)

    def read_net(self, net):
        metal = defaultdict(list)
        wires = defaultdict(list)
        vias = defaultdict(list)
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    rect = self.rect(box)
                    metal[box.getTechLayer().getName()].append(rect + ("grid",))
                    wires[box.getTechLayer().getName()].append(rect)
                    continue
                via = box.getTechVia() or box.getBlockVia()
                x, y = (value / self.dbu for value in box.getViaXY())
                cut_layer = None
                cuts = []
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    rect = (x + shape.xMin() / self.dbu, y + shape.yMin() / self.dbu, x + shape.xMax() / self.dbu, y + shape.yMax() / self.dbu)
                    if layer.getType() == "CUT":
                        cut_layer = layer.getName()
                        cuts.append(rect)
                    else:
                        metal[layer.getName()].append(rect + ("grid",))
                if cuts:
                    vias[cut_layer].append((min(c[0] for c in cuts), min(c[1] for c in cuts), max(c[2] for c in cuts), max(c[3] for c in cuts), len(cuts)))

        # instance pins are part of the analysed metal too
        pins = 0
        for iterm in net.getITerms():
            instance = iterm.getInst()
            if not instance.isPlaced():
                continue
            clock = any(other.isOutputSignal() and other.getNet() is not None and other.getNet().getSigType() == "CLOCK" for other in instance.getITerms())
            owner = (instance.getName(), instance.getMaster().getName(), clock)
            shapes = [(layer, rect) for layer, rect in iterm.getGeometries() if layer.getType() == "ROUTING"]
            if shapes:
                pins += 1
            for layer, rect in shapes:
                metal[layer.getName()].append(self.rect(rect) + (owner,))

        buckets = {}
        for layer, rects in metal.items():
            table = defaultdict(list)
            for rect in rects:
                for i in cells(rect[0], rect[2]):
                    for j in cells(rect[1], rect[3]):
                        table[(i, j)].append(rect)
            buckets[layer] = table
        return {"metal": buckets, "wires": wires, "vias": vias, "pins": pins, "power": net.getSigType() == "POWER"}

    def cross_section(self, net, layer, along_x, line, point):
        # extent of the net's metal on the line x = line (along_x false) or y = line (along_x true)
        # around point, from the union of wires, via metal and pins, and at most REACH either side
        table = self.nets[net]["metal"].get(layer)
        if table is None:
            return None
        fixed = math.floor(line / CELL)
        intervals = []
        for k in cells(point - REACH, point + REACH):
            for rect in table.get((k, fixed) if along_x else (fixed, k), ()):
                if along_x and rect[1] - TOLERANCE <= line <= rect[3] + TOLERANCE:
                    intervals.append((rect[0], rect[2]))
                elif not along_x and rect[0] - TOLERANCE <= line <= rect[2] + TOLERANCE:
                    intervals.append((rect[1], rect[3]))
        for low, high in merge_intervals(intervals):
            if low - TOLERANCE <= point <= high + TOLERANCE:
                return (max(low, point - REACH), min(high, point + REACH))
        return None

    def owners(self, net, layer, x, y):
        found = set()
        for rect in self.nets[net]["metal"].get(layer, {}).get((math.floor(x / CELL), math.floor(y / CELL)), ()):
            if rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE:
                found.add(rect[4])
        return found

    def supply_pads(self):
        pads = []
        for instance in self.block.getInsts():
            net = SUPPLY_PADS.get(instance.getMaster().getName())
            if net is None or net not in self.nets:
                continue
            box = self.rect(instance.getBBox())
            distances = {"west": box[0] - self.die[0], "south": box[1] - self.die[1], "east": self.die[2] - box[2], "north": self.die[3] - box[3]}
            pads.append((instance.getName(), net, min(distances, key=distances.get), box))
        return sorted(pads)


# analysis files

def read_voltages(path, net, supply, power):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    worst = None
    highest = -math.inf
    rows = 0
    with open(path) as file:
        header = file.readline().rstrip("\n")
        if header != VOLTAGE_HEADER:
            raise CheckError(f"{path}: unexpected header {header!r}")
        for count, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise CheckError(f"{path} line {count}: cannot parse {line.rstrip()!r}")
            x, y, volts = (number(text, f"{path} line {count}") for text in fields[3:6])
            drop = supply - volts if power else volts
            highest = max(highest, volts)
            if worst is None or drop > worst[0]:
                worst = (drop, f"{fields[0]}/{fields[1]}", x, y)
            rows += 1
    if rows == 0:
        raise CheckError(f"{path} has no pins")
    return worst, highest, rows


def read_currents(path, geometry):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    wires = defaultdict(list)
    vias = defaultdict(list)
    rows = 0
    with open(path) as file:
        header = file.readline().rstrip("\n")
        if header != CURRENT_HEADER:
            raise CheckError(f"{path}: unexpected header {header!r}")
        for count, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split(",")
            where = f"{path} line {count}"
            if len(fields) != 7 or fields[0] not in geometry.level or fields[3] not in geometry.level:
                raise CheckError(f"{where}: cannot parse {line.rstrip()!r}")
            x0, y0, x1, y1, amps = (number(fields[k], where) for k in (1, 2, 4, 5, 6))
            if amps < 0:
                raise CheckError(f"{where}: negative current {fields[6]}")
            if fields[0] == fields[3]:
                wires[fields[0]].append((x0, y0, x1, y1, amps))
            else:
                low, high = sorted((fields[0], fields[3]), key=geometry.level.get)
                if geometry.level[high] != geometry.level[low] + 1 or low not in geometry.cut_above:
                    raise CheckError(f"{where}: a via between {low} and {high}, which are not adjacent")
                vias[geometry.cut_above[low]].append(((x0 + x1) / 2, (y0 + y1) / 2, amps))
            rows += 1
    if rows == 0:
        raise CheckError(f"{path} has no segments")
    return wires, vias, rows


# current density in wires: every segment's cross-section is cut across at its midpoint, and all
# segments of the layer that cross that cut within the metal add up, since the analysis can run
# parallel segments through one wide shape

class WireLayer:
    def __init__(self, segments):
        self.segments = segments
        self.table = defaultdict(list)
        for index, (x0, y0, x1, y1, amps) in enumerate(segments):
            for i in cells(min(x0, x1), max(x0, x1)):
                for j in cells(min(y0, y1), max(y0, y1)):
                    self.table[(i, j)].append(index)

    def crossing(self, along_x, line, low, high):
        # sum of the currents of segments that cross the line x = line (along_x false, the cut
        # running along y from low to high) or y = line (along_x true)
        fixed = math.floor(line / CELL)
        seen = set()
        total = 0.0
        for k in cells(low, high):
            for index in self.table.get((k, fixed) if along_x else (fixed, k), ()):
                if index in seen:
                    continue
                seen.add(index)
                x0, y0, x1, y1, amps = self.segments[index]
                if along_x:
                    x0, y0, x1, y1 = y0, x0, y1, x1
                if not (min(x0, x1) < line <= max(x0, x1)):
                    continue
                at = y0 + (y1 - y0) * (line - x0) / (x1 - x0)
                if low - TOLERANCE <= at <= high + TOLERANCE:
                    total += amps
        return total


def wire_densities(geometry, net, wire_index):
    worst = {}
    cells_worst = {}
    shared = 0
    unnamed = 0
    off_metal = []
    for layer, index in wire_index.items():
        for x0, y0, x1, y1, amps in index.segments:
            if amps == 0.0:
                continue
            horizontal = abs(x1 - x0) > abs(y1 - y0)
            middle_x = (x0 + x1) / 2
            middle_y = (y0 + y1) / 2
            if horizontal:
                span = geometry.cross_section(net, layer, False, middle_x, middle_y)
            else:
                span = geometry.cross_section(net, layer, True, middle_y, middle_x)
            if span is None:
                off_metal.append((layer, middle_x, middle_y))
                continue
            width = span[1] - span[0]
            if width <= 0:
                off_metal.append((layer, middle_x, middle_y))
                continue
            if horizontal:
                amps_across = index.crossing(False, middle_x, span[0], span[1])
            else:
                amps_across = index.crossing(True, middle_y, span[0], span[1])
            density = 1000.0 * max(amps_across, amps) / width
            found = geometry.owners(net, layer, middle_x, middle_y)
            key = (layer, "grid" in found)
            if key not in worst or density > worst[key][0]:
                worst[key] = (density, width, middle_x, middle_y)
            if "grid" in found:
                continue
            if not found:
                unnamed += 1
            if len(found) > 1:
                shared += 1

            # a segment on the edge of two abutting pins counts for both
            for owner in found:
                if owner not in cells_worst or density > cells_worst[owner][0]:
                    cells_worst[owner] = (density, layer, middle_x, middle_y)
    return worst, cells_worst, shared, unnamed, off_metal


# current in vias: the analysis splits and merges via arrays, so its via segments are gathered
# back onto the database's arrays and each array's current is shared over its cuts

def via_currents(geometry, net, vias):
    worst = {}
    groups_by_layer = {}
    unmatched = []
    unused = 0
    for cut_layer in set(vias) | set(geometry.nets[net]["vias"]):
        arrays = geometry.nets[net]["vias"].get(cut_layer, [])
        parent = list(range(len(arrays)))

        def root(k):
            while parent[k] != k:
                parent[k] = parent[parent[k]]
                k = parent[k]
            return k

        table = defaultdict(list)
        for k, (x0, y0, x1, y1, cuts) in enumerate(arrays):
            for i in cells(x0 - VIA_REACH, x1 + VIA_REACH):
                for j in cells(y0 - VIA_REACH, y1 + VIA_REACH):
                    table[(i, j)].append(k)

        # single vias placed side by side, as in a pad strap, form one array
        for k, box in enumerate(arrays):
            for other in table.get((math.floor(box[0] / CELL), math.floor(box[1] / CELL)), ()):
                if other != k and arrays[other][0] - VIA_GAP <= box[2] and box[0] <= arrays[other][2] + VIA_GAP and arrays[other][1] - VIA_GAP <= box[3] and box[1] <= arrays[other][3] + VIA_GAP:
                    parent[root(other)] = root(k)

        owners = []
        for x, y, amps in vias.get(cut_layer, []):
            hits = [k for k in table.get((math.floor(x / CELL), math.floor(y / CELL)), ())
                    if arrays[k][0] - VIA_REACH <= x <= arrays[k][2] + VIA_REACH and arrays[k][1] - VIA_REACH <= y <= arrays[k][3] + VIA_REACH]
            if not hits:
                unmatched.append((cut_layer, x, y))
                continue
            for k in hits[1:]:
                parent[root(k)] = root(hits[0])
            owners.append((hits[0], amps))
        amps_by_group = defaultdict(float)
        for k, amps in owners:
            amps_by_group[root(k)] += amps
        cuts_by_group = defaultdict(int)
        boxes = {}
        for k, (x0, y0, x1, y1, cuts) in enumerate(arrays):
            group = root(k)
            cuts_by_group[group] += cuts
            box = boxes.get(group, (x0, y0, x1, y1))
            boxes[group] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
        groups = []
        for group, cuts in cuts_by_group.items():
            if group not in amps_by_group:
                unused += 1
                continue
            per_cut = 1000.0 * amps_by_group[group] / cuts
            groups.append((per_cut, cuts, boxes[group]))
            if cut_layer not in worst or per_cut > worst[cut_layer][0]:
                worst[cut_layer] = (per_cut, cuts, (boxes[group][0] + boxes[group][2]) / 2, (boxes[group][1] + boxes[group][3]) / 2)
        groups_by_layer[cut_layer] = groups
    return worst, groups_by_layer, unmatched, unused


# supply pads: each pad's current is what crosses its strap just outside the pad, on the way
# to the core ring

def pad_currents(geometry, net, pads, wire_index, via_groups, limits):
    rows = []
    for name, pad_net, edge, box in pads:
        if pad_net != net:
            continue
        vertical = edge in ("south", "north")
        straps = []
        for layer, rects in geometry.nets[net]["wires"].items():
            for rect in rects:
                inside = rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]
                beyond = {"south": rect[3] > box[3], "north": rect[1] < box[1], "west": rect[2] > box[2], "east": rect[0] < box[0]}[edge]
                if inside and beyond:
                    straps.append((layer, rect))
        if not straps:
            raise CheckError(f"pad {name}: no {net} strap leaves it toward the core")
        total = 0.0
        strap_rows = []
        for layer, rect in straps:
            edge_line = {"south": box[3], "north": box[1], "west": box[2], "east": box[0]}[edge]
            far = {"south": rect[3], "north": rect[1], "west": rect[2], "east": rect[0]}[edge]
            step = min(2.0, abs(far - edge_line) / 2)
            line = edge_line + (step if edge in ("south", "west") else -step)
            low, high = (rect[0], rect[2]) if vertical else (rect[1], rect[3])
            span = geometry.cross_section(net, layer, vertical, line, (low + high) / 2)
            if span is None or abs(span[0] - low) > TOLERANCE or abs(span[1] - high) > TOLERANCE:
                raise CheckError(f"pad {name}: other {net} metal on {layer} meets its strap at {line:.2f} um, so its current can't be read there")
            if layer not in wire_index:
                raise CheckError(f"pad {name}: the analysis has no {layer} segment of {net}")
            amps = wire_index[layer].crossing(vertical, line, low, high)
            if amps == 0.0:
                raise CheckError(f"pad {name}: no analysed segment crosses its {layer} strap at {line:.2f} um (was the net fed elsewhere?)")
            width = high - low
            share = SCALE * 1000.0 * amps / width / limits[layer]
            cut_share = 0.0
            for cut_layer, groups in via_groups.items():
                for per_cut, cuts, via_box in groups:
                    if via_box[0] < rect[2] and via_box[2] > rect[0] and via_box[1] < rect[3] and via_box[3] > rect[1]:
                        cut_share = max(cut_share, SCALE * per_cut / limits[cut_layer])
            total += amps
            strap_rows.append((layer, width, share, cut_share))
        rows.append((name, net, edge, total, strap_rows))
    return rows


def main():
    options = arguments()
    table = []
    failures = []

    def say(text=""):
        print(text)
        table.append(text)

    # passes go to the screen, failures to the table as well
    def verdict(passed, text):
        if passed:
            print(f"PASS {text}")
        else:
            say(f"FAIL {text}")
            failures.append(text)

    try:
        report_path = os.path.join(options.signoff, "report.json")
        folder = os.path.join(options.signoff, "ir")
        power_mw, pad_mw, ratio, report_corners = read_report(report_path)
        supply, supply_source = supply_voltage(report_corners, ratio, options.config)
        limits = read_limits(options.lef)
        geometry = Geometry(options.odb, options.nets)
        if not os.path.isdir(folder):
            raise CheckError(f"{folder} is missing")
        counts = resistor_counts(folder)
        pads = geometry.supply_pads()

        say("Power targets at 1.25 times the workload's power, written by scripts/power_targets.py from the sign-off run's grid analysis")
        say()
        say(f"Workload power {power_mw} mW (report.json), so {SCALE * power_mw:.2f} mW is judged; drops and currents are scaled by {SCALE}.")
        say(f"Supply {supply:.2f} V, from {supply_source}.")
        say(f"Current limits are DCCURRENTDENSITY in {os.path.basename(options.lef)} (mA per um of width, mA per cut), held to {SHARE_LIMIT:.0%}.")
        say()

        drops = []
        densities = []
        pad_rows = []
        cell_pins = []
        cell_notes = []
        for net in options.nets:
            data = geometry.nets[net]
            voltage_path = os.path.join(folder, f"{net}.voltage.csv")
            current_path = os.path.join(folder, f"{net}.current.csv")
            worst, highest, pin_rows = read_voltages(voltage_path, net, supply, data["power"])
            if pin_rows != data["pins"]:
                raise CheckError(f"{voltage_path} has {pin_rows} pins, the database has {data['pins']} placed pins on {net}")
            # the pins nearest the feed sit within microvolts of the supply, and the corners lie 10% apart
            if data["power"] and not 0.95 * supply <= highest <= supply + 1e-5:
                raise CheckError(f"the best-fed {net} pin is at {highest:.6f} V, which does not fit a supply of {supply:.2f} V")
            wires, vias, segment_rows = read_currents(current_path, geometry)
            if net in counts and counts[net] != segment_rows:
                raise CheckError(f"{current_path} has {segment_rows} segments, the analysis log gives {counts[net]} resistors")
            for layer in set(wires) | set(vias):
                if layer not in limits:
                    raise CheckError(f"{options.lef} gives no DCCURRENTDENSITY for {layer}")
            checked = "as the analysis log gives" if net in counts else "count not confirmed, no analysis log found"
            say(f"Read {voltage_path} ({pin_rows} pins, one for each placed pin of {net}) and {current_path} ({segment_rows} segments, {checked}).")

            wire_index = {layer: WireLayer(segments) for layer, segments in wires.items()}
            wire_worst, cells_worst, shared, unnamed, off_metal = wire_densities(geometry, net, wire_index)
            if off_metal:
                layer, x, y = off_metal[0]
                raise CheckError(f"{current_path}: {len(off_metal)} segments lie on no {net} metal of the database, the first on {layer} at ({x:.2f}, {y:.2f}); is it the analysed database?")
            via_worst, via_groups, unmatched, unused = via_currents(geometry, net, vias)
            if unmatched:
                layer, x, y = unmatched[0]
                raise CheckError(f"{current_path}: {len(unmatched)} via segments lie on no {net} via of the database, the first on {layer} at ({x:.2f}, {y:.2f})")
            if unused:
                say(f"{unused} {net} via arrays of the database carry no analysed current.")
            pad_rows += pad_currents(geometry, net, pads, wire_index, via_groups, limits)
            for (instance, master, clock), (density, layer, x, y) in cells_worst.items():
                cell_pins.append((SCALE * density / limits[layer], instance, master, clock, net, layer, x, y))
            cell_notes.append((net, shared, unnamed))

            drops.append((net, worst))
            for layer in sorted({layer for layer, on_grid in wire_worst}):
                grid = wire_worst.get((layer, True))
                pin = wire_worst.get((layer, False))
                where = "only on instance pins"
                if grid:
                    density, width, x, y = grid
                    where = f"{width:.2f} um wide at ({x:.1f}, {y:.1f})"
                densities.append((geometry.level[layer] * 2, layer, net, "wire", grid[0] if grid else None, pin[0] if pin else None, limits[layer], where))
            for layer, (per_cut, cuts, x, y) in via_worst.items():
                below = [name for name, cut in geometry.cut_above.items() if cut == layer][0]
                plural = "cut" if cuts == 1 else "cuts"
                densities.append((geometry.level[below] * 2 + 1, layer, net, "via", per_cut, None, limits[layer], f"{cuts} {plural} at ({x:.1f}, {y:.1f})"))

        say()
        limit_mv = DROP_LIMIT_PCT / 100 * supply * 1000
        say("Static drop")
        say()
        say(f"{'Rail':<6}{'Workload (mV)':>15}{'At 1.25x (mV)':>15}{'At 1.25x (%)':>14}{'Limit (mV)':>12}  Worst pin")
        for net, (drop, pin, x, y) in drops:
            say(f"{net:<6}{1000 * drop:>15.2f}{1000 * SCALE * drop:>15.2f}{100 * SCALE * drop / supply:>14.3f}{limit_mv:>12.1f}  {pin} ({x:.1f}, {y:.1f})")
        say()

        say("Current density at 1.25x, worst of each layer on the grid's wires and vias, and on instance pins")
        say()
        say(f"{'Layer':<10}{'Rail':<6}{'Grid':>16}{'LEF limit':>16}{'Share':>8}{'Pins':>8}  Where on the grid")
        for _, layer, net, kind, value, pin_value, limit, where in sorted(densities):
            unit = "mA/um" if kind == "wire" else "mA/cut"
            grid_text = f"{SCALE * value:>10.4f} {unit:<6}" if value is not None else f"{'--':>10} {unit:<6}"
            share_text = f"{SCALE * value / limit:>8.2%}" if value is not None else f"{'--':>8}"
            pin_text = f"{SCALE * pin_value / limit:>8.2%}" if pin_value is not None else f"{'--':>8}"
            say(f"{layer:<10}{net:<6}{grid_text}{limit:>9.2f} {unit:<6}{share_text}{pin_text}  {where}")
        say("Pins (the cells' own supply pins, the SRAMs' straps and the pads' buses) are shown and not judged.")
        say()

        say(f"Cells' own supply pins at 1.25x, the worst {WORST_CELLS}, shown and not judged")
        say()
        say("The current files give only each segment's layer and ends, and the voltage files one node for each pin, so a segment off the grid is mapped to its cell by location only.")
        say("It goes to the supply pin whose shape in the database holds its midpoint.")
        for net, shared, unnamed in cell_notes:
            if shared:
                say(f"{shared} {net} segments lie on the edge of two abutting pins and count for both.")
            if unnamed:
                say(f"{unnamed} {net} segments off the grid lie on no pin shape and are left out here.")
        say()
        cell_pins.sort(key=lambda row: (-row[0], row[1], row[4]))
        shown = cell_pins[:WORST_CELLS]
        name_width = max([len("Instance")] + [len(row[1]) for row in shown]) + 2
        master_width = max([len("Master")] + [len(row[2]) for row in shown]) + 2
        say(f"{'Instance':<{name_width}}{'Master':<{master_width}}{'Rail':<6}{'Layer':<10}{'Share':>8}  {'Clock':<7}Where")
        for share, instance, master, clock, net, layer, x, y in shown:
            say(f"{instance:<{name_width}}{master:<{master_width}}{net:<6}{layer:<10}{share:>8.2%}  {'yes' if clock else 'no':<7}({x:.1f}, {y:.1f})")
        say("Share is of the layer's DCCURRENTDENSITY, and Clock marks a cell that drives a clock net.")
        say()
        over = defaultdict(set)
        over_clock = defaultdict(set)
        for share, instance, master, clock, net, layer, x, y in cell_pins:
            if share > 1.0:
                over[master].add(instance)
                if clock:
                    over_clock[master].add(instance)
        if over:
            say("Cells with a supply pin over 100% of the limit, by master")
            say()
            master_width = max([len("Master")] + [len(master) for master in over]) + 2
            say(f"{'Master':<{master_width}}{'Cells':>6}{'Clock':>7}")
            for master, names in sorted(over.items(), key=lambda item: (-len(item[1]), item[0])):
                say(f"{master:<{master_width}}{len(names):>6}{len(over_clock[master]):>7}")
            say(f"{'all':<{master_width}}{sum(len(names) for names in over.values()):>6}{sum(len(names) for names in over_clock.values()):>7}")
        else:
            say("No cell has a supply pin over 100% of the limit.")
        say()

        say("Supply pads")
        say()
        say(f"{'Pad':<16}{'Rail':<6}{'Edge':<7}{'Current (mA)':>14}{'At 1.25x (mA)':>15}  Connection at 1.25x")
        totals = defaultdict(float)
        for name, net, edge, amps, strap_rows in pad_rows:
            totals[net] += amps
            straps = "; ".join(f"{layer} {width:.0f} um strap {share:.2%} of limit" + (f", worst cut {cut_share:.2%}" if cut_share else "") for layer, width, share, cut_share in strap_rows)
            say(f"{name:<16}{net:<6}{edge:<7}{1000 * amps:>14.3f}{1000 * SCALE * amps:>15.3f}  {straps}")
        core_mw = power_mw - (pad_mw or 0.0)
        for net in options.nets:
            say(f"{'all ' + net:<29}{1000 * totals[net]:>14.3f}{1000 * SCALE * totals[net]:>15.3f}  {core_mw / supply:.3f} mA expected from the power, less the pads' own, over the supply")
        say()

        for net, (drop, pin, x, y) in drops:
            verdict(SCALE * drop * 1000 <= limit_mv, f"drop {net}: {1000 * SCALE * drop:.2f} mV ({100 * SCALE * drop / supply:.3f}%) at 1.25x, limit {DROP_LIMIT_PCT}% ({limit_mv:.1f} mV)")
        for _, layer, net, kind, value, pin_value, limit, where in sorted(densities):
            if value is not None:
                verdict(SCALE * value < SHARE_LIMIT * limit, f"density {net} {layer}: {SCALE * value / limit:.2%} of the LEF limit at 1.25x, limit {SHARE_LIMIT:.0%}")
        for name, net, edge, amps, strap_rows in pad_rows:
            worst_share = max(max(share, cut_share) for layer, width, share, cut_share in strap_rows)
            verdict(worst_share < SHARE_LIMIT, f"pad {name}: {1000 * SCALE * amps:.3f} mA at 1.25x, its connection at {worst_share:.2%} of the LEF limit, limit {SHARE_LIMIT:.0%}")
        for net in options.nets:
            if not any(row[1] == net for row in pad_rows):
                verdict(False, f"pads {net}: no supply pad of the net found")
                continue

            # the scaling rests on the analysed currents being the workload's
            expected = core_mw / supply / 1000
            verdict(abs(totals[net] - expected) <= 0.05 * expected, f"pads {net}: {1000 * totals[net]:.3f} mA in all, against {1000 * expected:.3f} mA from the workload's power, tolerance 5%")
    except CheckError as error:
        say(f"power targets: {error}")
        failures.append(str(error))

    say("POWER TARGETS PASS" if not failures else "POWER TARGETS FAIL")
    with open(options.table, "w") as file:
        file.write("\n".join(table) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
