#!/usr/bin/env python3
"""Spare assignment of a metal-only patch"""

import argparse
import math
import re
import sys
from collections import defaultdict

# The spares of one group lie within this distance of its AOI22 (um)
GROUP_RADIUS = 4.0

# Pull of a port on its gate's place: the credit taps come from far away,
# and their gates belong beside the response register
PORT_WEIGHT = {"no_credit": 0.05}

# Pull of a net inside the patch: the word 7 decode reaches the response
# register late, so its nets weigh as much as the read data
INNER_WEIGHT = 8.0

# A tap that runs further than this from its first buffer gets a second one
# halfway (um)
REPEAT_DISTANCE = 100.0


def read_def(path):
    """Return placed instances (master, x, y in um), the nets' pins, and DEF units"""
    instances = {}
    nets = defaultdict(list)
    units = 1000
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    instances[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0] if "+" in line else line):
                    if inst != "PIN" and not inst.lstrip("-").isdigit() and inst != "*":
                        nets[current].append((inst.replace("\\", ""), pin))
    return instances, nets, units


def read_patch(path):
    """Return the patch gates as name -> (master, {pin: net})"""
    text = open(path).read()
    gates = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)", body, re.S)}
        gates[name.lstrip("\\")] = (master, pins)
    return gates


def read_ports(path):
    """Return each port's pins of the layout, in the file's order"""
    ports = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            port, pin = fields[:2]
            inst, pin_name = pin.rsplit("/", 1)
            ports.setdefault(port, []).append((inst, pin_name))
            if len(fields) > 3:
                PORT_WEIGHT[port] = float(fields[3])
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--prefix", default="eco_credit")
    parser.add_argument("--table", required=True)
    parser.add_argument("--connections", required=True)
    args = parser.parse_args()

    print(f"eco_assign: reading {args.def_file}")
    instances, nets, _ = read_def(args.def_file)
    gates = read_patch(args.patch)
    ports = read_ports(args.ports)
    print(f"eco_assign: {len(gates)} patch gates, {len(ports)} ports")

    # Place each port at the instance whose pin it names
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    port_place = {}
    port_net = {}
    for port, pins in ports.items():
        for inst, pin in pins:
            if inst not in instances:
                sys.exit(f"eco_assign: FAIL, {inst} of port {port} is not in the layout")
            if (inst, pin) not in pin_net:
                sys.exit(f"eco_assign: FAIL, {inst}/{pin} of port {port} is on no net")
        inst, pin = pins[0]
        port_place[port] = instances[inst][1:]
        port_net[port] = pin_net[(inst, pin)]

    # Group the spares around their AOI22
    spares = {name: value for name, value in instances.items() if name.startswith("spare_")}
    centres = {name.rsplit("_", 1)[1]: (x, y) for name, (_, x, y) in spares.items() if name.startswith("spare_aoi22_")}
    group_of = {}
    for name, (_, x, y) in spares.items():
        group, centre = min(centres.items(), key=lambda item: math.dist(item[1], (x, y)))
        if math.dist(centre, (x, y)) > GROUP_RADIUS:
            sys.exit(f"eco_assign: FAIL, {name} lies {math.dist(centre, (x, y)):.1f} um from every group")
        group_of[name] = group
    free = defaultdict(list)
    for name, (master, _, _) in spares.items():
        free[master].append(name)

    # Find each gate's place by the mean of its neighbours, ports fixed
    net_gates = defaultdict(list)
    for gate, (_, pins) in gates.items():
        for pin, net in pins.items():
            net_gates[net].append(gate)
    anchors = [xy for port, xy in port_place.items() if port.startswith("read_new")]
    start = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    place = {gate: start for gate in gates}
    for _ in range(50):
        moved = {}
        for gate, (_, pins) in gates.items():
            total_x = total_y = weight_sum = 0.0
            for pin, net in pins.items():
                bare = net.split("[")[0]
                if net in port_place:
                    weight = PORT_WEIGHT.get(net, PORT_WEIGHT.get(bare, 1.0))
                    total_x += weight * port_place[net][0]
                    total_y += weight * port_place[net][1]
                    weight_sum += weight
                for other in net_gates[net]:
                    if other != gate:
                        weight = INNER_WEIGHT if net not in port_place else 1.0
                        total_x += weight * place[other][0]
                        total_y += weight * place[other][1]
                        weight_sum += weight
            moved[gate] = (total_x / weight_sum, total_y / weight_sum) if weight_sum else place[gate]
        place = moved

    # Take the nearest free spare of each master, gates nearest the response first
    assignment = {}
    order = sorted(gates, key=lambda gate: math.dist(place[gate], start))
    for gate in order:
        master = gates[gate][0]
        if not free[master]:
            sys.exit(f"eco_assign: FAIL, no spare {master} left for {gate}")
        spare = min(free[master], key=lambda name: (math.dist(spares[name][1:], place[gate]), name))
        free[master].remove(spare)
        assignment[gate] = spare

    # Swap spares of one master while the patch's wire length falls
    def where(gate):
        return spares[assignment[gate]][1:]

    def net_length(net):
        points = [where(gate) for gate in net_gates[net]]
        if net in port_place:
            points.append(port_place[net])
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        weight = PORT_WEIGHT.get(net, PORT_WEIGHT.get(net.split("[")[0], INNER_WEIGHT if net not in port_place else 1.0))
        return weight * (max(xs) - min(xs) + max(ys) - min(ys))

    def gate_cost(gate):
        return sum(net_length(net) for net in set(gates[gate][1].values()))

    improved = True
    while improved:
        improved = False
        for gate in order:
            master = gates[gate][0]
            best = gate_cost(gate)
            here = assignment[gate]
            for spare in list(free[master]):
                assignment[gate] = spare
                cost = gate_cost(gate)
                if cost < best - 1e-6:
                    free[master].remove(spare)
                    free[master].append(here)
                    best, here, improved = cost, spare, True
                else:
                    assignment[gate] = here
            for other in order:
                if other == gate or gates[other][0] != master:
                    continue
                before = gate_cost(gate) + gate_cost(other)
                assignment[gate], assignment[other] = assignment[other], assignment[gate]
                if gate_cost(gate) + gate_cost(other) < before - 1e-6:
                    improved = True
                else:
                    assignment[gate], assignment[other] = assignment[other], assignment[gate]
    total = sum(net_length(net) for net in net_gates if not net.startswith("no_credit"))
    print(f"eco_assign: patch wire length {total:.1f} um, half-perimeter, without the taps")

    # Repeat each tap from a buffer beside its register, and again halfway
    # where the rest is long. The buffer also keeps the wire's load off the
    # register's own paths.
    repeaters = []
    for port in sorted(port for port in port_net if port.startswith("no_credit")):
        loads = [gate for gate in net_gates[port]]
        if len(loads) != 1:
            sys.exit(f"eco_assign: FAIL, tap {port} has {len(loads)} loads in the patch")
        target = where(loads[0])
        source = port_place[port]
        chain = [min(free["BUFx2_ASAP7_75t_L"], key=lambda name: (math.dist(spares[name][1:], source), name))]
        free["BUFx2_ASAP7_75t_L"].remove(chain[0])
        rest = abs(spares[chain[0]][1] - target[0]) + abs(spares[chain[0]][2] - target[1])
        if rest > REPEAT_DISTANCE:
            middle = ((spares[chain[0]][1] + target[0]) / 2, (spares[chain[0]][2] + target[1]) / 2)
            chain.append(min(free["BUFx2_ASAP7_75t_L"], key=lambda name: (math.dist(spares[name][1:], middle), name)))
            free["BUFx2_ASAP7_75t_L"].remove(chain[1])
        repeaters.append((port, loads[0], chain))

    # Name the patch's nets in the layout
    # The register's data pins move to new nets, named after the port, and a
    # repeated tap reaches its gate on the last buffer's net
    tap_net = {}
    for port, gate, chain in repeaters:
        tap_net[(port, gate)] = f"{args.prefix}_tap{port.split('[')[1].rstrip(']')}_{len(chain)}"

    def layout_net(net):
        if net.startswith("read_new"):
            return f"{args.prefix}_{net.replace('[', '_').replace(']', '')}"
        if net in port_net:
            return port_net[net]
        return f"{args.prefix}_{net.strip('_').replace('[', '_').replace(']', '')}"

    # Report each spare with its distance to the pins that it drives or reads
    with open(args.table, "w") as table:
        table.write("# Spare assignment of the credit status patch, written by flow/eco_assign.py\n")
        table.write("gate\tmaster\tspare\tgroup\tx_um\ty_um\tfarthest_pin_um\tpins\n")
        for gate in order:
            master, pins = gates[gate]
            spare = assignment[gate]
            _, x, y = spares[spare]
            far = 0.0
            names = []
            for pin, net in pins.items():
                ends = []
                if net in port_place:
                    ends.append(port_place[net])
                for other in net_gates[net]:
                    if other != gate:
                        ends.append(spares[assignment[other]][1:])
                for end in ends:
                    far = max(far, abs(end[0] - x) + abs(end[1] - y))
                names.append(f"{pin}={tap_net.get((net, gate), layout_net(net))}")
            table.write(f"{gate}\t{master}\t{spare}\tG{group_of[spare]}\t{x:.3f}\t{y:.3f}\t{far:.1f}\t{' '.join(names)}\n")
        for port, gate, chain in repeaters:
            index = port.split("[")[1].rstrip("]")
            ends = [port_place[port]] + [spares[name][1:] for name in chain] + [where(gate)]
            for step, spare in enumerate(chain):
                _, x, y = spares[spare]
                far = max(abs(x - ends[step][0]) + abs(y - ends[step][1]),
                          abs(x - ends[step + 2][0]) + abs(y - ends[step + 2][1]))
                net_in = port_net[port] if step == 0 else f"{args.prefix}_tap{index}_{step}"
                net_out = f"{args.prefix}_tap{index}_{step + 1}"
                table.write(f"repeat_{index}_{step + 1}\tBUFx2_ASAP7_75t_L\t{spare}\tG{group_of[spare]}\t{x:.3f}\t{y:.3f}"
                            f"\t{far:.1f}\tA={net_in} Y={net_out}\n")

    # Connections for the layout script: spare pins, then the moved register pins
    with open(args.connections, "w") as out:
        out.write("# Connections of the credit status patch, written by flow/eco_assign.py\n")
        for gate in order:
            master, pins = gates[gate]
            for pin, net in sorted(pins.items()):
                out.write(f"{assignment[gate]}\t{pin}\t{tap_net.get((net, gate), layout_net(net))}\n")
        for port, gate, chain in repeaters:
            index = port.split("[")[1].rstrip("]")
            for step, spare in enumerate(chain):
                net_in = port_net[port] if step == 0 else f"{args.prefix}_tap{index}_{step}"
                out.write(f"{spare}\tA\t{net_in}\n")
                out.write(f"{spare}\tY\t{args.prefix}_tap{index}_{step + 1}\n")
        for port, pins in sorted(ports.items()):
            if port.startswith("read_new"):
                for inst, pin in pins:
                    out.write(f"{inst}\t{pin}\t{layout_net(port)}\n")
            elif port == "high":
                for inst, pin in pins:
                    place = instances[inst][1:]
                    tie = min((name for name in spares if name.startswith("spare_tie_high_")),
                              key=lambda name: (math.dist(spares[name][1:], place), name))
                    out.write(f"{inst}\t{pin}\t{pin_net[(tie, 'H')]}\n")

    used = defaultdict(int)
    for spare in list(assignment.values()) + [name for _, _, chain in repeaters for name in chain]:
        used[spares[spare][0]] += 1
    for master, count in sorted(used.items()):
        print(f"eco_assign: {master} {count} used, {len(free[master])} left")
    print(f"eco_assign: wrote {args.table} and {args.connections}")


if __name__ == "__main__":
    main()
