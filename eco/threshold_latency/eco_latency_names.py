import argparse
import re

# Synthesis names a register's flip-flop after the register, or only numbers it and names its output
# net, and the numbers follow the whole netlist. The resynthesized netlist's registers take the names
# that Release 1.1's netlist, and so the layout, gives the register with the same output net, so that
# equivalence pairs each register of the layout with its own.

DECLARATION = re.compile(r"^(\s+)(sg13g2_\w+)\s+(\\\S+ |\S+)\s*\($")
OUTPUT = re.compile(r"^\s+\.Q\((\\\S+ |\S+)\s*\)")
AUTO_NAME = re.compile(r"^_\d+_$")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="Release 1.1's synthesized netlist")
    parser.add_argument("--netlist", required=True, help="the resynthesized netlist")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def plain(name):
    return name.replace("\\", "").strip()


def escaped(name):
    return name if re.match(r"^[A-Za-z_]\w*$", name) else f"\\{name} "


def registers(lines):
    # {output net: instance} for every flip-flop, and every instance name
    outputs = {}
    names = set()
    current = None
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            current = (match.group(2), plain(match.group(3)))
            names.add(current[1])
            continue
        match = OUTPUT.match(line)
        if match and current and current[0].startswith("sg13g2_dfr"):
            outputs[plain(match.group(1))] = current[1]
    return outputs, names


def identity(name, net):
    return net if AUTO_NAME.match(name) else name.split("$_")[0]


def main():
    args = arguments()
    with open(args.release) as handle:
        release_lines = handle.read().split("\n")
    with open(args.netlist) as handle:
        lines = handle.read().split("\n")
    release_outputs, _ = registers(release_lines)
    outputs, names = registers(lines)

    release_by_identity = {identity(name, net): name for net, name in release_outputs.items()}
    renames = {}
    for net, name in outputs.items():
        wanted = release_by_identity.get(identity(name, net))
        if wanted is not None and wanted != name:
            renames[name] = wanted

    # an instance that already holds a wanted name gives it up first
    taken = set(renames.values()) & (names - set(renames))
    counter = 0
    for name in sorted(taken):
        while f"_eco_{counter}_" in names:
            counter += 1
        renames[name] = f"_eco_{counter}_"
        names.add(renames[name])

    result = []
    for line in lines:
        match = DECLARATION.match(line)
        if match and plain(match.group(3)) in renames:
            line = f"{match.group(1)}{match.group(2)} {escaped(renames[plain(match.group(3))]).rstrip()} ("
        result.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(result))
    print(f"eco names: {len(renames) - len(taken)} registers renamed after Release 1.1's, {len(taken)} other cells moved off those names")


if __name__ == "__main__":
    main()
