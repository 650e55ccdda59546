import argparse
import csv
import json
import os
import re
import sys
import tempfile
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_targets import CheckError, figure, number, power_sources, read_report, supply_voltage

import odb
from openroad import Design, Tech

SCALE = 1.25
DROP_LIMIT_PCT = 2.0
NETS = ("VDD", "VSS")
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
TOLERANCE = 0.002


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="text table to write, for runs/")
    parser.add_argument("--config", default="signoff/gunnel_rc.toml")
    parser.add_argument("--signoff", default="build/signoff/gunnel_rc")
    parser.add_argument("--odb", default="build/final/gunnel_rc.odb")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--work", help="folder for the analysis files; a temporary one by default")
    return parser.parse_args()


def read_sources(path):
    sources = power_sources(path)
    for net in NETS:
        if not sources.get(net):
            raise CheckError(f"{path} and the files it includes have no power.sources.{net}")
    return sources


def read_resistances(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as file:
        text = "\n".join(line.split("#")[0] for line in file)
    ohms = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        found = re.search(r"\bRESISTANCE\s+(?:RPERSQ\s+)?([^;\s]+)\s*;", body)
        if found:
            ohms[name] = number(found.group(1), f"{path}: RESISTANCE of {name}")
    if not ohms:
        raise CheckError(f"{path} gives no RESISTANCE")
    return ohms


def read_powers(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    powers = {}
    with open(path) as file:
        rows = csv.reader(file, delimiter="\t")
        if next(rows, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"{path}: unexpected header")
        for count, row in enumerate(rows, start=2):
            if len(row) != 6:
                raise CheckError(f"{path} line {count}: cannot parse {row!r}")
            powers[row[0]] = number(row[5], f"{path} line {count}")
    return powers


def worst_pin(path, supply, power):
    worst = None
    with open(path) as file:
        if file.readline().strip() != "Instance,Terminal,Layer,X location,Y location,Voltage":
            raise CheckError(f"{path}: unexpected header")
        for count, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise CheckError(f"{path} line {count}: cannot parse {line.rstrip()!r}")
            volts = number(fields[5], f"{path} line {count}")
            drop = supply - volts if power else volts
            if worst is None or drop > worst[0]:
                worst = (drop, f"{fields[0]}/{fields[1]}", float(fields[3]), float(fields[4]))
    if worst is None:
        raise CheckError(f"{path} has no pins")
    return worst


# a pad's current leaves its feed box through the segments with exactly one end inside it
def feed_currents(path, feeds):
    amps = defaultdict(float)
    with open(path) as file:
        file.readline()
        for count, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                raise CheckError(f"{path} line {count}: cannot parse {line.rstrip()!r}")
            ends = [(fields[0], float(fields[1]), float(fields[2])), (fields[3], float(fields[4]), float(fields[5]))]
            for name, (layer, box) in feeds.items():
                inside = [end[0] == layer and box[0] - TOLERANCE <= end[1] <= box[2] + TOLERANCE and box[1] - TOLERANCE <= end[2] <= box[3] + TOLERANCE for end in ends]
                if inside[0] != inside[1]:
                    amps[name] += number(fields[6], f"{path} line {count}")
    return amps


def main():
    options = arguments()
    table = []

    def say(text=""):
        print(text)
        table.append(text)

    try:
        power_mw, pad_mw, ratio, corners = read_report(os.path.join(options.signoff, "report.json"))
        supply, supply_source = supply_voltage(corners, ratio, options.config)
        sources = read_sources(options.config)
        ohms = read_resistances(options.lef)
        powers = read_powers(os.path.join(options.signoff, "power", "instances.tsv"))
        if abs(sum(powers.values()) * 1000 - power_mw) > 0.001 * power_mw:
            raise CheckError(f"instances.tsv sums to {sum(powers.values()) * 1000:.3f} mW, report.json gives {power_mw:.3f} mW")

        if not os.path.isfile(options.odb):
            raise CheckError(f"{options.odb} is missing")
        # Design does not keep its Tech alive, and readDb crashes once the Tech is collected
        tech_handle = Tech()
        design = Design(tech_handle)
        design.readDb(options.odb)
        block = design.getBlock()
        tech = block.getTech()
        dbu = block.getDbUnitsPerMicron()

        # the kit's resistances, since the flow's set_layer_rc values are stored in the database
        for layer in tech.getLayers():
            if layer.getType() in ("ROUTING", "CUT") and layer.getName() in ohms:
                layer.setResistance(ohms[layer.getName()])

        # cell and macro power at 1.25x; the pads' own power is left out as in sign-off, since the
        # pads draw it from IOVDD
        pdnsim = design.getPDNSim()
        instances = {instance.getName().replace("\\", ""): instance for instance in block.getInsts()}
        core_w = 0.0
        for name, watts in powers.items():
            instance = instances.get(name)
            if instance is None:
                raise CheckError(f"instances.tsv names {name}, which the database does not hold")
            if instance.getMaster().isPad():
                continue
            pdnsim.setInstPower(instance, None, SCALE * watts)
            core_w += watts
        if pad_mw is not None and abs(power_mw - pad_mw - core_w * 1000) > 0.001 * power_mw:
            raise CheckError(f"core power {core_w * 1000:.3f} mW and pad power {pad_mw:.3f} mW do not add up to {power_mw:.3f} mW")
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                design.evalTclString(f"set_pdnsim_net_voltage -net {net.getName()} -voltage {supply if net.getSigType() == 'POWER' else 0}")

        work = options.work or tempfile.mkdtemp(prefix="pad_loss.")
        os.makedirs(work, exist_ok=True)
        expected_ma = SCALE * core_w / supply * 1000

        say("Generated by scripts/pad_loss.py: static drop at 1.25 times the workload's power with each core supply pad lost in turn")
        say()
        say(f"Power {SCALE} x {core_w * 1000:.2f} mW = {SCALE * core_w * 1000:.2f} mW of cells and macros, per instance from the sign-off run's power/instances.tsv")
        say(f"({power_mw:.2f} mW in report.json less {pad_mw or 0:.2f} mW in the pads), {expected_ma:.2f} mA per rail at {supply:.2f} V ({supply_source}).")
        say(f"Feeds are power.sources of {options.config}, one per pad; kit resistances from {os.path.basename(options.lef)}.")
        say()

        supply_pads = defaultdict(list)
        for instance in instances.values():
            if instance.getMaster().getName() in SUPPLY_PADS:
                supply_pads[SUPPLY_PADS[instance.getMaster().getName()]].append(instance)

        results = []
        for net_name in NETS:
            net = block.findNet(net_name)
            if net is None:
                raise CheckError(f"{options.odb} has no net {net_name}")
            power = net.getSigType() == "POWER"

            # the bond pads' pins do not touch the grid, so they stay as plain metal and the pads'
            # strap ends become the block pins; -vsrc maps its points onto the net's top layer
            # only, and the VSS straps end on TopMetal1
            wire = odb.dbSWire.create(net, "ROUTED")
            terms = list(net.getBTerms()) or [odb.dbBTerm.create(net, net_name)]
            for term in terms:
                for pin in list(term.getBPins()):
                    for box in pin.getBoxes():
                        odb.dbSBox.create(wire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "STRIPE")
                    odb.dbBPin.destroy(pin)

            # one feed box per source, the strap's width square, inside the strap
            feeds = {}
            for entry in sources[net_name]:
                if len(entry) != 3:
                    raise CheckError(f"power.sources.{net_name}: cannot read {entry!r}")
                layer_name, x, y = entry[0], float(entry[1]), float(entry[2])
                layer = tech.findLayer(layer_name)
                if layer is None:
                    raise CheckError(f"power.sources.{net_name}: no layer {layer_name}")
                pads = [pad for pad in supply_pads[net_name] if pad.getBBox().xMin() <= x * dbu <= pad.getBBox().xMax() and pad.getBBox().yMin() <= y * dbu <= pad.getBBox().yMax()]
                if len(pads) != 1:
                    raise CheckError(f"power.sources.{net_name}: ({x}, {y}) lies on {len(pads)} {net_name} pads")
                straps = [box for swire in net.getSWires() for box in swire.getWires() if not box.isVia() and box.getTechLayer().getName() == layer_name and box.xMin() <= x * dbu <= box.xMax() and box.yMin() <= y * dbu <= box.yMax()]
                if not straps:
                    raise CheckError(f"power.sources.{net_name}: no {layer_name} strap at ({x}, {y})")
                strap = max(straps, key=lambda box: box.getDX() * box.getDY())
                side = min(strap.getDX(), strap.getDY())
                low_x = min(max(round(x * dbu) - side // 2, strap.xMin()), strap.xMax() - side)
                low_y = min(max(round(y * dbu) - side // 2, strap.yMin()), strap.yMax() - side)
                feeds[pads[0].getName()] = (layer, (low_x, low_y, low_x + side, low_y + side), pads[0])
            if len(feeds) != len(sources[net_name]):
                raise CheckError(f"power.sources.{net_name}: two sources on one pad")

            for lost in [None] + sorted(feeds):
                for term in net.getBTerms():
                    for pin in list(term.getBPins()):
                        odb.dbBPin.destroy(pin)
                pin = odb.dbBPin.create(terms[0])
                for name, (layer, box, pad) in feeds.items():
                    if name != lost:
                        odb.dbBox.create(pin, layer, *box)
                pin.setPlacementStatus("FIRM")

                stem = os.path.join(work, f"{net_name}.{lost or 'all'}")
                for suffix in (".voltage.csv", ".current.csv"):
                    if os.path.exists(stem + suffix):
                        os.remove(stem + suffix)
                try:
                    design.evalTclString(f"analyze_power_grid -net {net_name} -voltage_file {stem}.voltage.csv -enable_em -em_outfile {stem}.current.csv")
                except Exception as error:
                    raise CheckError(f"analyze_power_grid on {net_name} without {lost or 'no pad'}: {error}")
                for suffix in (".voltage.csv", ".current.csv"):
                    if not os.path.isfile(stem + suffix):
                        raise CheckError(f"analyze_power_grid wrote no {stem + suffix}")

                drop = worst_pin(stem + ".voltage.csv", supply, power)
                boxes = {name: (layer.getName(), [value / dbu for value in box]) for name, (layer, box, pad) in feeds.items() if name != lost}
                amps = feed_currents(stem + ".current.csv", boxes)
                total_ma = 1000 * sum(amps.values())
                if abs(total_ma - expected_ma) > 0.02 * expected_ma:
                    raise CheckError(f"{net_name} without {lost or 'no pad'}: the feeds carry {total_ma:.2f} mA, the power gives {expected_ma:.2f} mA")
                results.append((net_name, lost, feeds[lost][2] if lost else None, drop, amps, sorted(feeds)))

        # with every pad feeding, the analysis must be the sign-off run's, scaled
        with open(os.path.join(options.signoff, "report.json")) as file:
            signoff_mv = figure(json.load(file), "ir_drop_mv")
        all_pads_mv = 1000 * max(row[3][0] for row in results if row[1] is None)
        if not isinstance(signoff_mv, (int, float)):
            raise CheckError("report.json has no ir_drop_mv figure")
        if abs(all_pads_mv - SCALE * signoff_mv) > 0.02 * SCALE * signoff_mv:
            raise CheckError(f"with every pad the worst drop is {all_pads_mv:.2f} mV, the sign-off run's {signoff_mv:.2f} mV x {SCALE} is {SCALE * signoff_mv:.2f} mV")
    except CheckError as error:
        say(f"pad loss: {error}")
        say("PAD LOSS FAIL")
        with open(options.table, "w") as file:
            file.write("\n".join(table) + "\n")
        sys.exit(1)

    limit_mv = DROP_LIMIT_PCT / 100 * supply * 1000
    say(f"With every pad feeding, the worst drop is {all_pads_mv:.2f} mV, as the sign-off run's {signoff_mv:.2f} mV scaled by {SCALE} ({SCALE * signoff_mv:.2f} mV).")
    say()
    say(f"{'Rail':<5}{'Pad lost':<15}{'Pad at (um)':<18}{'Drop (mV)':>10}{'Drop (%)':>10}  {'2%':<6}{'Most current (mA)':<29}Worst pin")
    over = []
    for net_name, lost, pad, (drop, pin, x, y), amps, names in results:
        where = "--"
        if pad is not None:
            box = pad.getBBox()
            where = f"({(box.xMin() + box.xMax()) / 2 / dbu:.0f}, {(box.yMin() + box.yMax()) / 2 / dbu:.0f})"
        verdict = "pass" if 1000 * drop <= limit_mv else "over"
        if verdict == "over":
            over.append(f"{net_name} without {lost}")
        top = max(amps, key=amps.get)
        say(f"{net_name:<5}{lost or 'none':<15}{where:<18}{1000 * drop:>10.2f}{100 * drop / supply:>10.3f}  {verdict:<6}{top + f' {1000 * amps[top]:.2f}':<29}{pin} ({x:.1f}, {y:.1f})")
    say()

    for net_name in NETS:
        rows = [row for row in results if row[0] == net_name]
        names = rows[0][5]
        say(f"{net_name} pad currents at 1.25x (mA)")
        say()
        say(f"{'Pad lost':<15}" + "".join(f"{name:>15}" for name in names))
        for _, lost, _, _, amps, _ in rows:
            say(f"{lost or 'none':<15}" + "".join(f"{'--' if name == lost else f'{1000 * amps[name]:.2f}':>15}" for name in names))
        say()

    if over:
        say(f"Over {DROP_LIMIT_PCT}% ({limit_mv:.1f} mV) with a pad lost: {', '.join(over)}. This is information, not a failure of the run.")
    else:
        say(f"Every case stays within {DROP_LIMIT_PCT}% ({limit_mv:.1f} mV).")
    say("PAD LOSS DONE")
    with open(options.table, "w") as file:
        file.write("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
