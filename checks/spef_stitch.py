#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import netlist  # noqa: E402

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
NAMING_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
SCALE = {"S": 1.0, "NS": 1e-9, "PS": 1e-12, "F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def unit(header, key):
    number, name = header[key].split()
    return float(number) * SCALE[name.upper()]


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.nets = {}       # name: {"cap", "conn", "caps", "res"}
        self.order = []
        self.read()

    def read(self):
        names = {}
        section = None
        net = None

        def expand(token):
            if token.startswith("*") and token[1:2].isdigit():
                index, _, rest = token[1:].partition(":")
                if index not in names:
                    raise ValueError(f"{self.path}: unknown name *{index}")
                return names[index] + (":" + rest if rest else "")
            return token

        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if key in HEADER_KEYS:
                    self.header[key] = " ".join(words[1:])
                elif key == "*NAME_MAP":
                    section = "map"
                elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                elif key == "*D_NET":
                    name = expand(words[1])
                    net = {"cap": float(words[2]), "conn": [], "caps": [], "res": []}
                    self.nets[name] = net
                    self.order.append(name)
                    section = "conn"
                elif key == "*CONN":
                    section = "conn"
                elif key == "*CAP":
                    section = "caps"
                elif key == "*RES":
                    section = "res"
                elif key == "*END":
                    net = None
                    section = None
                elif section == "map" and key.startswith("*"):
                    names[key[1:]] = words[1]
                elif section == "ports" or (key.startswith("*") and net is None):
                    continue
                elif section == "conn" and key in ("*P", "*I"):
                    net["conn"].append([key, expand(words[1])] + words[2:])
                elif section == "caps" and len(words) in (3, 4):
                    net["caps"].append([expand(word) for word in words[1:-1]] + [words[-1]])
                elif section == "res" and len(words) == 4:
                    net["res"].append([expand(words[1]), expand(words[2]), words[3]])
                else:
                    raise ValueError(f"{self.path}:{number}: unparsed line: {line.strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--bank", required=True)
    parser.add_argument("--instances", required=True, help="bank instance names, comma separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--netlist-out", required=True, help="its copy for the flat session")
    args = parser.parse_args()

    top = Spef(args.top)
    bank = Spef(args.bank)
    for key in NAMING_KEYS:
        if top.header.get(key) != bank.header.get(key):
            sys.exit(f"spef_stitch: {key} differs: {top.header.get(key)} and {bank.header.get(key)}")

    # The bank's values are written in the top's units.
    cap_scale = unit(bank.header, "*C_UNIT") / unit(top.header, "*C_UNIT")
    res_scale = unit(bank.header, "*R_UNIT") / unit(top.header, "*R_UNIT")
    for net in bank.nets.values():
        if any("*L" in conn or "*S" in conn for conn in net["conn"]):
            raise ValueError(f"{args.bank}: a *CONN entry carries a load or slew, which is not converted")
        net["cap"] *= cap_scale
        for entry in net["caps"]:
            entry[-1] = f"{float(entry[-1]) * cap_scale:g}"
        for entry in net["res"]:
            entry[-1] = f"{float(entry[-1]) * res_scale:g}"
    divider = top.header["*DIVIDER"]
    delimiter = top.header["*DELIMITER"]
    instances = args.instances.split(",")

    # RENAMED INSTANCES
    # An instance named like a net gets its netlist copy's new name on its
    # pins. Inner nodes of that net end in a number and keep the name.
    renamed = netlist.renamed_copy(args.netlist, args.netlist_out)

    def pin_name(token):
        instance, _, pin = token.rpartition(delimiter)
        if instance in renamed and not pin.isdigit():
            return renamed[instance] + delimiter + pin
        return token

    if renamed:
        for net in top.nets.values():
            net["conn"] = [[conn[0], pin_name(conn[1])] + conn[2:] for conn in net["conn"]]
            net["caps"] = [[pin_name(word) for word in entry[:-1]] + [entry[-1]] for entry in net["caps"]]
            net["res"] = [[pin_name(entry[0]), pin_name(entry[1]), entry[2]] for entry in net["res"]]

    # Bank port name to the bank net that carries it.
    port_net = {}
    for name, net in bank.nets.items():
        for conn in net["conn"]:
            if conn[0] == "*P":
                port_net[conn[1]] = name

    def inside(instance, node):
        return instance + divider + node

    # Each top net that reaches a bank pin takes that copy's port net.
    joined = {}        # (instance, bank net) -> top net
    open_pins = set()  # bank pins with nothing inside
    for name, net in top.nets.items():
        for conn in net["conn"]:
            if conn[0] != "*I":
                continue
            instance, _, pin = conn[1].rpartition(delimiter)
            if instance in instances:
                if pin not in port_net:
                    open_pins.add(conn[1])
                    continue
                key = (instance, port_net[pin])
                if key in joined and joined[key] != name:
                    sys.exit(f"spef_stitch: bank net {key} meets two top nets {joined[key]} and {name}")
                joined[key] = name

    out = open(args.out, "w")
    out.write('*SPEF "ieee 1481-1999"\n*DESIGN "vma"\n*DATE "none"\n*VENDOR "checks"\n')
    out.write('*PROGRAM "spef_stitch.py"\n*VERSION "1"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
    for key in HEADER_KEYS:
        out.write(f"{key} {top.header[key]}\n")
    out.write("\n")

    def write_net(name, cap, conns, caps, res):
        out.write(f"*D_NET {name} {cap:g}\n*CONN\n")
        for conn in conns:
            out.write(" ".join(conn) + "\n")
        out.write("*CAP\n")
        for index, entry in enumerate(caps, 1):
            out.write(f"{index} {' '.join(entry)}\n")
        out.write("*RES\n")
        for index, entry in enumerate(res, 1):
            out.write(f"{index} {' '.join(entry)}\n")
        out.write("*END\n\n")

    # JOINED NETS
    # The bank pin is the point where both networks meet, so it becomes an
    # internal node of the joined net.
    by_top = {}
    for (instance, bank_name), top_name in joined.items():
        by_top.setdefault(top_name, []).append((instance, bank_name))
    crossing = 0
    for top_name, parts in by_top.items():
        net = top.nets[top_name]
        counter = [0]
        rename = {}

        def node(token, instance=None):
            if instance is not None:
                if token in port_pins[instance]:
                    token = instance + delimiter + token
                else:
                    token = inside(instance, token)
            if token in rename:
                return rename[token]
            prefix, _, suffix = token.rpartition(delimiter)
            if token in junctions or (suffix.isdigit() and prefix in local_nets):
                counter[0] += 1
                rename[token] = f"{top_name}{delimiter}{900000 + counter[0]}"
                return rename[token]
            return token

        junctions = set()
        port_pins = {}
        local_nets = {top_name}
        for instance, bank_name in parts:
            local_nets.add(inside(instance, bank_name))
            port_pins[instance] = set()
            for conn in bank.nets[bank_name]["conn"]:
                if conn[0] == "*P":
                    port_pins[instance].add(conn[1])
                    junctions.add(instance + delimiter + conn[1])
        conns = [conn for conn in net["conn"] if conn[1] not in junctions and conn[1] not in open_pins]
        caps = [[node(word) for word in entry[:-1]] + [entry[-1]] for entry in net["caps"]]
        res = [[node(entry[0]), node(entry[1]), entry[2]] for entry in net["res"]]
        cap = net["cap"]
        for instance, bank_name in parts:
            inner = bank.nets[bank_name]
            cap += inner["cap"]
            for conn in inner["conn"]:
                if conn[0] == "*I":
                    conns.append(["*I", inside(instance, conn[1])] + conn[2:])
            caps += [[node(word, instance) for word in entry[:-1]] + [entry[-1]] for entry in inner["caps"]]
            res += [[node(entry[0], instance), node(entry[1], instance), entry[2]] for entry in inner["res"]]
        write_net(top_name, cap, conns, caps, res)
        crossing += 1

    # TOP NETS
    for name in top.order:
        if name not in by_top:
            net = top.nets[name]
            conns = [conn for conn in net["conn"] if conn[1] not in open_pins]
            write_net(name, net["cap"], conns, net["caps"], net["res"])

    # BANK NETS
    for instance in instances:
        for name in bank.order:
            if (instance, name) in joined:
                continue
            net = bank.nets[name]
            # A port that nothing outside reaches becomes an inner node.
            ports = {conn[1] for conn in net["conn"] if conn[0] == "*P"}
            flat = inside(instance, name)

            def node(token):
                return f"{flat}{delimiter}{800000 + sorted(ports).index(token)}" if token in ports else inside(instance, token)

            conns = [[conn[0], inside(instance, conn[1])] + conn[2:] for conn in net["conn"] if conn[0] == "*I"]
            caps = [[node(word) for word in entry[:-1]] + [entry[-1]] for entry in net["caps"]]
            res = [[node(entry[0]), node(entry[1]), entry[2]] for entry in net["res"]]
            write_net(flat, net["cap"], conns, caps, res)
    out.close()
    print(f"spef_stitch: {len(top.nets)} top nets, {len(bank.nets)} bank nets x {len(instances)}, {crossing} joined, "
          f"{len(renamed)} top instances renamed")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"spef_stitch: {error}")
