# ----------------------------------------------------------------------------
# antenna_nets.py  Nets behind the gates of a strict antenna report
# ----------------------------------------------------------------------------
# Usage: antenna_nets.py GATES.tsv DEF OUTPUT.tsv LEF...
#
# Each gate of gates.tsv (antenna_strict.sh) lies in one instance of the DEF.
# An antenna's net is taken among the input nets that all of its gates'
# instances share, as the one with the most wire on the layer that carries
# most of the ratio. On a macro with many inputs this is a guess. Exits 1 if
# a gate lies in no instance or its instances share no input net.

import sys

BIN = 20.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RATIO_COLUMNS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]


def read_lefs(paths):
    """Macro sizes and the directions of their pins."""
    sizes, inputs, blocks = {}, {}, set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin = None
                    inputs[macro] = set()
                elif words[0] == "CLASS" and macro and not pin and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "INPUT":
                    inputs[macro].add(pin)
    return sizes, inputs, blocks


def read_def(path, sizes):
    units = 1000.0
    instances = {}
    bins = {}
    nets = {}
    section = None
    statement = []

    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section not in ("COMPONENTS", "NETS"):
                continue
            statement += words
            if words[-1] != ";":
                continue
            tokens, statement = statement, []

            if section == "COMPONENTS":
                name, master = tokens[1], tokens[2]
                if "(" not in tokens or master not in sizes:
                    continue
                at = tokens.index("(")
                x, y = float(tokens[at + 1]) / units, float(tokens[at + 2]) / units
                width, height = sizes[master]
                if tokens[at + 4] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                instances[name] = (master, x, y, x + width, y + height)
                for i in range(int(x // BIN), int((x + width) // BIN) + 1):
                    for j in range(int(y // BIN), int((y + height) // BIN) + 1):
                        bins.setdefault((i, j), []).append(name)
            else:
                nets[tokens[1]] = parse_net(tokens, units)

    return instances, bins, nets


def parse_net(tokens, units):
    """Pins of a net and its routed wire length per layer."""
    pins = []
    lengths = {}
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        pins.append((tokens[index + 1], tokens[index + 2]))
        index += 4

    layer = None
    points = []
    for position, token in enumerate(tokens):
        if token in ("ROUTED", "NEW", "FIXED", "COVER", ";"):
            add_length(lengths, layer, points, units)
            layer = tokens[position + 1] if token != ";" else None
            points = []
        elif token == "RECT":
            layer = None
        elif token == "(" and layer is not None:
            points.append(tokens[position + 1:position + 3])
    return pins, lengths


def add_length(lengths, layer, points, units):
    if layer is None or len(points) < 2:
        return
    total = 0.0
    x, y = points[0]
    for next_x, next_y in points[1:]:
        next_x = x if next_x == "*" else next_x
        next_y = y if next_y == "*" else next_y
        total += abs(float(next_x) - float(x)) + abs(float(next_y) - float(y))
        x, y = next_x, next_y
    lengths[layer] = lengths.get(layer, 0.0) + total / units


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: antenna_nets.py GATES.tsv DEF OUTPUT.tsv LEF...")
    gates_path, def_path, output_path = sys.argv[1:4]
    sizes, inputs, blocks = read_lefs(sys.argv[4:])
    instances, bins, nets = read_def(def_path, sizes)

    # Input nets of every instance
    instance_inputs = {}
    for net_name, (pins, _) in nets.items():
        for instance, pin in pins:
            if instance in instances and pin in inputs.get(instances[instance][0], ()):
                instance_inputs.setdefault(instance, {})[net_name] = pin

    results = {}
    order = []
    with open(gates_path) as gates:
        header = gates.readline().rstrip("\n").split("\t")
        for line in gates:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row["antenna"] not in results:
                order.append(row["antenna"])
                results[row["antenna"]] = {"row": row, "instances": []}
            x, y = float(row["x"]), float(row["y"])
            found = None
            for name in bins.get((int(x // BIN), int(y // BIN)), []):
                _, left, bottom, right, upper = instances[name]
                if left <= x <= right and bottom <= y <= upper:
                    found = name
                    break
            results[row["antenna"]]["instances"].append(found)

    failures = 0
    macro_inputs = 0
    listed = []
    with open(output_path, "w") as output:
        output.write("antenna\tratio\tx\ty\tnet_name\tpins\tmasters\twire_um_on_main_layer\n")
        for key in order:
            row = results[key]["row"]
            found = results[key]["instances"]
            ratios = [float(row[column]) for column in RATIO_COLUMNS]
            main_layer = LAYERS[ratios.index(max(ratios))]

            shared = None
            if None not in found:
                for instance in found:
                    names = set(instance_inputs.get(instance, {}))
                    shared = names if shared is None else shared & names
            if not shared:
                output.write("\t".join([key, row["ratio"], row["x"], row["y"], "-", "-", "-", "-"]) + "\n")
                print("FAIL  antenna %s at %s %s: no input net shared by its gates' instances" % (key, row["x"], row["y"]))
                failures += 1
                continue

            best = max(sorted(shared), key=lambda name: nets[name][1].get(main_layer, 0.0))
            pins = sorted(set("%s/%s" % (instance, instance_inputs[instance][best]) for instance in found))
            masters = sorted(set(instances[instance][0] for instance in found))
            output.write("\t".join([key, row["ratio"], row["x"], row["y"], best, ",".join(pins), ",".join(masters),
                                    "%.1f" % nets[best][1].get(main_layer, 0.0)]) + "\n")
            if blocks & set(masters):
                macro_inputs += 1
            if len(listed) < 25:
                listed.append("%9s  %-10s %-48s %s" % (row["ratio"], main_layer, best, ",".join(pins)))

    print("Antennas on macro inputs: %d" % macro_inputs)
    print("")
    print("%9s  %-10s %-48s %s" % ("ratio", "layer", "net", "gate pins"))
    print("\n".join(listed))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
