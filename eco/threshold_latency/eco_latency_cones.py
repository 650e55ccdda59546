import argparse
import hashlib
import json
import math
import os
import re
import sys

import odb

# a net's signature is its value under the same random words on the registers', macros' and pads'
# outputs and the inputs in both netlists, one bit for each of WIDTH cases
WIDTH = 1024
MASK = (1 << WIDTH) - 1
PREFIX = "eco_latency_"

# the end net of a buffer tree drives at most eight loads, the kit's fanout limit
LEAF_LOADS = 8

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*;')
AUTO_NAME = re.compile(r"^_\d+_$")
SCAN_PINS = {"SCD", "SCE"}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def plain(name):
    return name.replace("\\", "").strip()


# cell functions

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, key, value = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = Cell(argument)
                cells[argument] = cell
            elif group == "pin" and cell is not None and len(stack) == 3:
                pin = {"name": argument}
            elif group in ("ff", "latch", "statetable") and cell is not None:
                cell.sequential = True
            continue
        if key:
            if cell is None:
                continue
            value = value.strip('"')
            if key == "clock_gating_integrated_cell":
                cell.sequential = True
            if pin is not None and len(stack) == 3:
                pin[key] = value
            continue
        closed = stack.pop() if stack else None
        if closed == "pin" and cell is not None and pin is not None and len(stack) == 2:
            direction = pin.get("direction")
            if direction == "input":
                cell.inputs.append(pin["name"])
                if pin.get("clock") == "true":
                    cell.clocks.add(pin["name"])
            elif direction == "output":
                cell.outputs[pin["name"]] = pin.get("function")
            pin = None
        elif closed == "cell":
            cell = None
    for cell in cells.values():
        if any(function is None for function in cell.outputs.values()):
            cell.sequential = True
        cell.evaluate = None if cell.sequential else compile_functions(cell)
    return cells


def compile_functions(cell):
    compiled = {}
    for output, function in cell.outputs.items():
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
        expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
        compiled[output] = compile(expression, cell.name, "eval")
    return compiled


def random_word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[: WIDTH // 8], "little")


# a netlist as instances of cells, each pin on a net

class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.signatures = {True: {}, False: {}}

    def add(self, name, master, pins):
        self.instances[name] = (master, pins)
        cell = self.cells.get(master)
        for pin, net in pins.items():
            if net is None:
                continue
            if cell is not None and pin in cell.outputs or cell is None and pin in self.macro_outputs(master):
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def macro_outputs(self, master):
        return MACRO_OUTPUTS.get(master, set())

    def identity(self, name):
        # a register by its name, which synthesis gives either to the flip-flop or only to its output
        master, pins = self.instances[name]
        cell = self.cells.get(master)
        if AUTO_NAME.match(name) and cell is not None and cell.sequential:
            for pin in cell.outputs:
                if pins.get(pin):
                    return pins[pin]
        return name.split("$_")[0]

    def leaf(self, net, held):
        if net in self.inputs:
            return random_word("port:" + net)
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        master = self.instances[name][0]
        cell = self.cells.get(master)
        if name in HELD and held:
            return 0
        if cell is None or cell.sequential:
            return random_word(f"{self.identity(name)}/{pin}")
        return None

    def signature(self, net, held=True):
        # with held, the value in the functional mode; without, with the test inputs free as well
        signatures = self.signatures[held]
        if net in signatures:
            return signatures[net]
        pending = [net]
        while pending:
            current = pending[-1]
            if current in signatures:
                pending.pop()
                continue
            word = self.leaf(current, held)
            if word is not None or current not in self.driver:
                signatures[current] = word if word is not None else random_word("undriven:" + current)
                pending.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            cell = self.cells[master]
            missing = [pins[input] for input in cell.inputs if pins.get(input) is not None and pins[input] not in signatures]
            if missing:
                pending.extend(missing)
                continue
            values = {input: signatures[pins[input]] if pins.get(input) is not None else 0 for input in cell.inputs}
            signatures[current] = eval(cell.evaluate[pin], {"MASK": MASK}, {"v": values}) & MASK
            pending.pop()
        return signatures[net]

    def both(self, net):
        return (self.signature(net), self.signature(net, held=False))


MACRO_OUTPUTS = {}

# the test inputs' pads, held low in the functional mode that the comparison judges
HELD = {"u_pad_n_scan_en", "u_pad_n_test_mode"}


def read_verilog(path, cells):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist(cells)
    body = text[text.index(";", text.index("module ")) + 1 : text.rindex("endmodule")]
    statements = re.split(r";\s*\n", body)
    aliases = {}
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] == "input":
            for name in expand_declaration(words[1]):
                netlist.inputs.add(name)
            continue
        if words[0] in ("output", "wire", "inout"):
            continue
        if words[0] == "assign":
            left, right = words[1].split("=", 1)
            left_bits = bits(left.strip())
            right_bits = bits(right.strip())
            for left_bit, right_bit in zip(left_bits, right_bits):
                aliases[left_bit] = right_bit
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"cannot read netlist statement: {statement[:200]}")
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|[^()]*?)\s*\)", connections):
            value_bits = bits(value.strip())
            if len(value_bits) == 1:
                pins[pin] = value_bits[0]
            else:
                for index, bit in enumerate(reversed(value_bits)):
                    pins[f"{pin}[{index}]"] = bit
        netlist.add(name, master, pins)
    resolve_aliases(netlist, aliases)
    return netlist


def expand_declaration(text):
    text = text.strip()
    match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", text)
    if match:
        high, low, name = int(match.group(1)), int(match.group(2)), plain(match.group(3))
        return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
    return [plain(text)]


def bits(value):
    value = value.strip()
    if not value:
        return [None]
    if value.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,{}\s]+", value[1:-1])
        result = []
        for part in parts:
            result.extend(bits(part))
        return result
    constant = re.match(r"(\d+)'b([01xz]+)$", value)
    if constant:
        return ["const:" + digit for digit in constant.group(2)]
    return [plain(value)]


def resolve_aliases(netlist, aliases):
    def final(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for name, (master, pins) in list(netlist.instances.items()):
        for pin, net in pins.items():
            pins[pin] = final(net) if net is not None else None
    netlist.driver = {}
    netlist.loads = {}
    instances = netlist.instances
    netlist.instances = {}
    for name, (master, pins) in instances.items():
        netlist.add(name, master, pins)


def layout_netlist(block, cells):
    netlist = Netlist(cells)
    for bterm in block.getBTerms():
        if bterm.getIoType() == "INPUT" and bterm.getNet() is not None:
            netlist.inputs.add(plain(bterm.getNet().getName()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in cells and not master.isBlock() and not master.getType().startswith("PAD"):
            continue
        if master.getName() not in cells and not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
            continue
        if master.getName() not in cells:
            MACRO_OUTPUTS.setdefault(master.getName(), set()).update(
                plain(mterm.getName()) for mterm in master.getMTerms() if mterm.getIoType() == "OUTPUT"
            )
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[plain(iterm.getMTerm().getName())] = plain(net.getName()) if net is not None else None
        netlist.add(plain(inst.getName()), master.getName(), pins)
    return netlist


# inputs of registers, clock gates, macros and pads; scan, clock and lockup-latch pins are left alone,
# since the layout has its own
def judged_pins(netlist, name):
    master, pins = netlist.instances[name]
    cell = netlist.cells.get(master)
    if cell is None:
        return [pin for pin, net in pins.items() if pin not in MACRO_OUTPUTS.get(master, set()) and net is not None]
    if not cell.sequential:
        return []
    if master.startswith("sg13g2_dl"):
        return []
    return [pin for pin in cell.inputs if pin not in cell.clocks and pin not in SCAN_PINS and pins.get(pin) is not None]


def by_identity(netlist):
    table = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if cell is None or cell.sequential:
            table[netlist.identity(name)] = name
    return table


# the edit

class Editor:
    def __init__(self, database, block, layout, new):
        self.database = database
        self.block = block
        self.layout = layout
        self.new = new
        self.count = 0
        self.shared = 0
        self.named = 0
        self.added = []
        self.touched = set()
        self.layout_names = by_identity(layout)
        self.by_signature = {}
        for net in layout.driver:
            if net.startswith("clkbuf_leaf_"):
                self.by_signature.setdefault(layout.both(net), []).append(net)
        self.built = {}
        self.changed = set()
        self.new_nets = set()
        self.root = {}
        for net, (name, pin) in layout.driver.items():
            self.root[net] = net
        for net in list(layout.driver):
            seen = []
            current = net
            while current in layout.driver and current not in seen:
                seen.append(current)
                name, pin = layout.driver[current]
                master, pins = layout.instances[name]
                if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pins.get("A") is not None:
                    current = pins["A"]
                else:
                    break
            self.root[net] = current
        # each net's root behind buffers and delay cells, and every gate of the layout by its function
        # and the roots of its inputs
        self.gates = {}
        for name, (master, pins) in layout.instances.items():
            cell = layout.cells.get(master)
            if cell is None or cell.sequential or master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) or len(cell.outputs) != 1:
                continue
            output = pins.get(next(iter(cell.outputs)))
            if output is None:
                continue
            key = (re.sub(r"_\d+$", "", master), tuple((input, self.root.get(pins.get(input), pins.get(input))) for input in cell.inputs))
            self.gates.setdefault(key, output)

    def location(self, name):
        return self.odb_inst(name).getLocation()

    def net_location(self, net):
        if net in self.layout.driver:
            return self.location(self.layout.driver[net][0])
        return None

    def copies(self, root):
        # the net and every net that buffers or delay cells repeat it on, which carry its function exactly
        found = [root]
        for net in found:
            for name, pin in self.layout.loads.get(net, []):
                master, pins = self.layout.instances[name]
                if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pins.get("X") and pins["X"] not in found:
                    found.append(pins["X"])
        return found

    def register_input(self, net, near):
        # a new net that also reaches an unchanged input of a register is that input's net in the layout,
        # such as a reset behind the test bypass, which is then not built again
        best = None
        for name, pin in self.new.loads.get(net, []):
            master = self.new.instances[name][0]
            if not master.startswith("sg13g2_dfr"):
                continue
            layout_name = self.layout_names.get(self.new.identity(name))
            if layout_name is None or (layout_name, pin) in self.changed:
                continue
            layout_net = self.layout.instances[layout_name][1].get(pin)
            if layout_net is None:
                continue
            distance = math.dist(self.location(layout_name), near)
            if best is None or distance < best[0]:
                best = (distance, layout_net)
        return self.odb_net(best[1]) if best else None

    def nearest_copy(self, root, near):
        # a net at the end of a buffer tree with room for one more load, so that the new cells leave the
        # tree's upper nets alone (a reset register's own net, rerouted to the tracker, shorted to the
        # Metal4 straps beside it in run 41)
        best = None
        for net in self.copies(root):
            driver = self.layout.driver.get(net)
            delayed = driver is not None and self.layout.instances[driver[0]][0].startswith("sg13g2_dlygate")
            loads = self.layout.loads.get(net, [])
            inner = any(self.layout.instances[name][0].startswith(("sg13g2_buf_", "sg13g2_dlygate")) for name, _ in loads)
            crowded = len(loads) >= LEAF_LOADS
            where = self.net_location(net)
            distance = math.dist(where, near) if where and near else 0
            key = (delayed, inner, crowded, distance)
            if best is None or key < best[0]:
                best = (key, net)
        return best[1]

    def clock_leaf(self, signature, near):
        best = None
        for net in self.by_signature.get(signature, []):
            if not net.startswith("clkbuf_leaf_"):
                continue
            loads = len(self.layout.loads.get(net, []))
            where = self.net_location(net)
            if loads >= LEAF_LOADS or where is None:
                continue
            distance = math.dist(where, near)
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            raise SystemExit("no leaf of the clock tree with room for a new register")
        return self.odb_net(best[1])

    def chain_neighbour(self, near, clock):
        best = None
        for name, (master, pins) in self.layout.instances.items():
            if not master.startswith("sg13g2_sdfrbpq") or pins.get("SCD") is None:
                continue
            if self.layout.signature(pins["CLK"]) != clock:
                continue
            driver = self.layout.driver.get(pins["SCD"])
            if driver is None or not self.layout.instances[driver[0]][0].startswith("sg13g2_sdfrbpq"):
                continue
            distance = math.dist(self.location(name), near)
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            raise SystemExit("no scan flip-flop to join a new register to its chain")
        return self.odb_inst(best[1])

    def name(self):
        self.count += 1
        return f"{PREFIX}{self.count}"

    def odb_net(self, name):
        net = self.block.findNet(name)
        if net is None:
            net = self.block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
        if net is None:
            raise SystemExit(f"net {name} is not in the layout")
        return net

    def odb_inst(self, name):
        inst = self.block.findInst(name)
        if inst is None:
            inst = self.block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
        if inst is None:
            raise SystemExit(f"instance {name} is not in the layout")
        return inst

    def source(self, net, near):
        # A register's, macro's or pad's output is the same register's net in the layout, or a buffered
        # copy of it. A gate of the new logic is copied unless the layout has a gate of the same function
        # on the same inputs, whose output is then taken. An unnamed layout net with the same values is
        # never taken, because equal values on random words do not prove two functions equal (run 39).
        if net in self.built:
            return self.built[net]
        if net in self.new.inputs:
            return self.odb_net(net)
        if net not in self.new.driver:
            raise SystemExit(f"new net {net} has no driver")
        driver, pin = self.new.driver[net]
        master, pins = self.new.instances[driver]
        cell = self.new.cells.get(master)
        shared = self.register_input(net, near)
        if shared is not None:
            return shared
        # a net that keeps its RTL name in both netlists, and the same values, is taken, at the end of
        # its buffer tree nearest the new cells so that their wire loads no path of its own (the
        # truncation scan's done_ready, taken at its driver, lost 0.9 ns in run 43); equal values alone
        # do not prove equal functions, but the name does name the same signal, and sign-off's
        # equivalence proves the result
        if not AUTO_NAME.match(net) and net in self.layout.driver and self.layout.both(net) == self.new.both(net):
            self.named += 1
            return self.odb_net(self.nearest_copy(net, near))
        if cell is None or cell.sequential:
            layout_name = self.layout_names.get(self.new.identity(driver))
            if layout_name is None:
                raise SystemExit(f"new net {net} comes from {driver} ({master}), which the layout lacks")
            root = self.layout.instances[layout_name][1].get(pin)
            if root is None:
                raise SystemExit(f"{layout_name}/{pin} is not connected in the layout")
            return self.odb_net(self.nearest_copy(root, near))
        sources = {input: self.source(pins[input], near) for input in cell.inputs if pins.get(input) is not None}
        # a gate of the layout with the same function on the same inputs already makes this net
        if len(cell.outputs) == 1 and all(source.getName() not in self.new_nets for source in sources.values()):
            key = (re.sub(r"_\d+$", "", master), tuple((input, self.root.get(plain(sources[input].getName()), plain(sources[input].getName())) if input in sources else None) for input in cell.inputs))
            found = self.gates.get(key)
            if found is not None:
                self.built[net] = self.odb_net(found)
                self.shared += 1
                return self.built[net]
        inst = odb.dbInst_create(self.block, self.database.findMaster(master), self.name())
        inst.setLocation(int(near[0]), int(near[1]))
        inst.setPlacementStatus("PLACED")
        self.added.append(inst.getName())
        output = odb.dbNet_create(self.block, f"{inst.getName()}_net")
        self.built[net] = output
        self.new_nets.add(output.getName())
        inst.findITerm(pin).connect(output)
        self.touched.add(output.getName())
        places = [near]
        for input, source in sources.items():
            inst.findITerm(input).connect(source)
            self.touched.add(source.getName())
            driver = source.getFirstOutput()
            if driver is not None and driver.getInst().isPlaced():
                places.append(driver.getInst().getLocation())
        # between the cell's sources and the register that it serves
        inst.setLocation(int(sum(place[0] for place in places) / len(places)), int(sum(place[1] for place in places) / len(places)))
        return output

    def drive(self, inst_name, pin, new_net, near):
        inst = self.odb_inst(inst_name)
        iterm = inst.findITerm(pin)
        old = iterm.getNet()
        if old is not None:
            self.touched.add(old.getName())
            iterm.disconnect()
        source = self.source(new_net, near)
        iterm.connect(source)
        self.touched.add(source.getName())


def sweep(block, touched):
    removed = []
    changed = True
    while changed:
        changed = False
        for name in sorted(touched):
            net = block.findNet(name)
            if net is None:
                continue
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getInst().getMaster().getName() != "sg13g2_antennanp"]
            if loads or net.getBTerms():
                continue
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            for iterm in drivers:
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.isBlock() or master.getType().startswith("PAD") or not inst.getName() or inst.isFixed():
                    continue
                outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
                if any(other.getNet() is not None and other.getNet().getName() != name for other in outputs):
                    continue
                for other in inst.getITerms():
                    if other.getNet() is not None and other.isInputSignal():
                        touched.add(other.getNet().getName())
                removed.append((inst.getName(), master.getName()))
                odb.dbInst_destroy(inst)
                changed = True
            for iterm in list(net.getITerms()):
                if iterm.getInst().getMaster().getName() == "sg13g2_antennanp":
                    removed.append((iterm.getInst().getName(), "sg13g2_antennanp"))
                    odb.dbInst_destroy(iterm.getInst())
            if net.getITerms() == [] or len(list(net.getITerms())) == 0:
                odb.dbNet_destroy(net)
                touched.discard(name)
                changed = True
    return removed


def main():
    args = arguments()
    sys.setrecursionlimit(100000)
    cells = read_liberty(args.liberty)

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()

    layout = layout_netlist(block, cells)
    new = read_verilog(args.netlist, cells)

    layout_names = by_identity(layout)
    new_names = by_identity(new)
    added_registers = sorted(identity for identity in set(new_names) - set(layout_names)
                             if new.instances[new_names[identity]][0].startswith("sg13g2_dfr"))
    lost_registers = sorted(identity for identity in set(layout_names) - set(new_names)
                            if layout.instances[layout_names[identity]][0].startswith(("sg13g2_dfr", "sg13g2_sdfr")))

    # every judged input of the layout against the same input of the new netlist
    changed = []
    for identity, name in sorted(layout_names.items()):
        if identity not in new_names:
            continue
        new_name = new_names[identity]
        for pin in judged_pins(layout, name):
            new_net = new.instances[new_name][1].get(pin)
            old_net = layout.instances[name][1].get(pin)
            if new_net is None:
                continue
            if layout.signature(old_net) != new.signature(new_net):
                changed.append((name, pin, new_net))

    # clock gates that the tree cloned follow their original's enable
    for name, (master, pins) in layout.instances.items():
        if not master.startswith("sg13g2_slgcp") or name in new.instances:
            continue
        for original, pin, new_net in list(changed):
            if pin == "GATE" and layout.signature(pins["GATE"]) == layout.signature(layout.instances[original][1]["GATE"]):
                changed.append((name, "GATE", new_net))

    print(f"cones: {len(changed)} inputs changed, {len(added_registers)} registers added, {len(lost_registers)} removed")
    for name, pin, new_net in changed:
        print(f"cones: changed {name}/{pin}")
    for identity in added_registers:
        print(f"cones: added register {identity}")
    for identity in lost_registers:
        print(f"cones: removed register {identity}")

    editor = Editor(database, block, layout, new)
    editor.changed = {(name, pin) for name, pin, _ in changed}
    report = {"changed": [f"{name}/{pin}" for name, pin, _ in changed], "added_registers": [], "removed_registers": []}

    # new registers, as the layout's scan flip-flop, beside the changed registers of their own unit, on
    # the nearest leaf of the tree with room, and in the chain ahead of the nearest scan flip-flop
    created = []
    for identity in added_registers:
        new_name = new_names[identity]
        master, pins = new.instances[new_name]
        inst = odb.dbInst_create(block, database.findMaster(master.replace("sg13g2_dfrbpq", "sg13g2_sdfrbpq")), new_name)
        unit = identity.rsplit(".", 1)[0] + "."
        places = [editor.location(name) for name, _, _ in changed if name.startswith(unit)]
        if not places:
            raise SystemExit(f"no changed register of {unit} to place {identity} by")
        near = (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))
        inst.setLocation(int(near[0]), int(near[1]))
        inst.setPlacementStatus("PLACED")
        q_net = odb.dbNet_create(block, pins["Q"])
        inst.findITerm("Q").connect(q_net)
        editor.built[pins["Q"]] = q_net
        editor.touched.add(q_net.getName())
        created.append((inst, new_name, near))
        report["added_registers"].append(new_name)

    for inst, new_name, near in created:
        master, pins = new.instances[new_name]
        for pin in ("D", "RESET_B"):
            source = editor.source(pins[pin], near)
            inst.findITerm(pin).connect(source)
            editor.touched.add(source.getName())
        leaf = editor.clock_leaf(new.both(pins["CLK"]), near)
        inst.findITerm("CLK").connect(leaf)
        layout.loads.setdefault(plain(leaf.getName()), []).append((new_name, "CLK"))
        neighbour = editor.chain_neighbour(near, new.signature(pins["CLK"]))
        inst.findITerm("SCE").connect(neighbour.findITerm("SCE").getNet())
        editor.touched.add(neighbour.findITerm("SCE").getNet().getName())
        scan_in = neighbour.findITerm("SCD")
        inst.findITerm("SCD").connect(scan_in.getNet())
        scan_in.disconnect()
        scan_in.connect(inst.findITerm("Q").getNet())
        editor.touched.update({leaf.getName(), inst.findITerm("SCD").getNet().getName()})
        print(f"cones: {new_name} at {near[0] / 1000:.1f} {near[1] / 1000:.1f} um, clock {leaf.getName()}, ahead of {neighbour.getName()} in its chain")
        report.setdefault("register_clocks", {})[new_name] = leaf.getName()

    for name, pin, new_net in changed:
        near = editor.location(name)
        editor.drive(name, pin, new_net, near)

    # removed registers leave their scan chain joined around them
    for identity in lost_registers:
        name = layout_names[identity]
        inst = editor.odb_inst(name)
        scan_in = inst.findITerm("SCD").getNet()
        q_net = inst.findITerm("Q").getNet()
        for iterm in list(q_net.getITerms()):
            if iterm.getInst().getName() != name and iterm.getMTerm().getName() in ("SCD", "D") and iterm.getInst().getMaster().getName().startswith(("sg13g2_sdf", "sg13g2_dl")):
                if iterm.getMTerm().getName() == "SCD" or iterm.getInst().getMaster().getName().startswith("sg13g2_dl"):
                    iterm.disconnect()
                    iterm.connect(scan_in)
                    editor.touched.add(scan_in.getName())
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                editor.touched.add(iterm.getNet().getName())
        report["removed_registers"].append(name)
        odb.dbInst_destroy(inst)

    removed = sweep(block, editor.touched)
    report["added_cells"] = editor.added
    report["removed_cells"] = [name for name, _ in removed] + report["removed_registers"]
    report["touched_nets"] = sorted(net for net in editor.touched if block.findNet(net) is not None)
    print(f"cones: {len(editor.added)} cells added, {editor.shared} gates of the layout shared, {editor.named} named nets taken, {len(removed)} cells removed, {len(report['touched_nets'])} nets touched")

    os.makedirs(args.report, exist_ok=True)
    with open(os.path.join(args.report, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")
    with open(os.path.join(args.report, "added.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in report["added_registers"] + report["added_cells"]))
    with open(os.path.join(args.report, "touched.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in report["touched_nets"]))
    odb.write_db(database, args.out)


if __name__ == "__main__":
    main()
