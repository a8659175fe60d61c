#!/usr/bin/env python3
"""Writes the odb commands that bring the fan-in cones of changed registers from a new netlist into a routed
design. A cone stops at ports, at registers, latches, clock gates and blocks, and at any net that also feeds an
input of an unchanged register or block, or an output port: the routed design already carries that signal, at
the pin of the same name, and the nearest such pin to the changed registers is used."""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sg13g2_(s?df\w+|dl\w+|s?lgcp\w+)$")
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "clk_core", "clk_ctrl"}


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def verilog_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def def_name(text):
    return text.replace("\\", "")


def db_name(name):
    """A name as the routed design holds it, with the bus brackets escaped as in its DEF."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_directions(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+|[^\s,{}]+", expression[1:-1])
        return [verilog_name(part) for part in parts]
    return [verilog_name(expression)] if expression else []


def read_netlist(path):
    """Cells as name -> (master, [(pin, bit, net)]), and the input and output ports' bits."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    inputs, outputs = set(), set()
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if direction == "input" else outputs).update(bits)
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            nets = split_nets(expression)
            for index, net in enumerate(reversed(nets)):
                pins.append((pin, index if len(nets) > 1 else None, net))
        cells[verilog_name(name)] = (master, pins)
    return cells, inputs, outputs


def read_def(path):
    """Placed instances as name -> (master, x, y), each (instance, pin) -> net, and each port -> net."""
    places, pin_nets, port_nets = {}, {}, {}
    section = None
    statement = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = []
            if statement is None:
                continue
            statement += words
            header_done = ";" in statement or (section == "NETS" and "+" in statement)
            if not header_done:
                continue
            if section == "COMPONENTS":
                name, master = def_name(statement[1]), statement[2]
                if "(" in statement:
                    at = statement.index("(")
                    places[name] = (master, int(statement[at + 1]), int(statement[at + 2]))
                else:
                    places[name] = (master, None, None)
            elif section == "PINS":
                if "NET" in statement:
                    port_nets[def_name(statement[1])] = def_name(statement[statement.index("NET") + 1])
            else:
                net = def_name(statement[1])
                end = min(statement.index(mark) for mark in ("+", ";") if mark in statement)
                members = statement[2:end]
                for i in range(0, len(members) - 3, 4):
                    if members[i] == "(" and members[i + 3] == ")" and members[i + 1] != "PIN":
                        pin_nets[(def_name(members[i + 1]), members[i + 2])] = net
            statement = None
    return places, pin_nets, port_nets


def bit_pin(pin, bit):
    return pin if bit is None else f"{pin}[{bit}]"


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", nargs="+", required=True, help="instance names of changed registers (* allowed)")
    parser.add_argument("--scan", nargs="*", default=[], help="MASTER=SCAN_MASTER for new registers")
    parser.add_argument("--same", nargs="*", default=[], help="NET[*]=REGISTER[*]:PIN, a net equal to what that pin reads now")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--buffer", default="sg13g2_buf_2", help="buffer for a routed signal with many new loads")
    parser.add_argument("--shared-loads", type=int, default=4, help="new loads that a routed signal takes unbuffered")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    cells, in_ports, out_ports = read_netlist(args.netlist)
    places, pin_nets, port_nets = read_def(args.def_file)
    scan = dict(item.split("=") for item in args.scan)
    scan_inverse = {twin: master for master, twin in scan.items()}
    if not cells or not places:
        fail("no cells read")

    def is_output(master, pin):
        if master not in outputs:
            fail(f"no LEF pin directions for {master}")
        return pin in outputs[master]

    def is_boundary(master):
        return bool(SEQUENTIAL.match(master)) or not master.startswith("sg13g2_")

    # A register keeps its name up to the '$' that synthesis appends for its kind, which an RTL change can alter
    # (an enable that becomes part of the next value, say).
    by_base = defaultdict(list)
    for name, (master, x, y) in places.items():
        by_base[name.split("$")[0]].append(name)

    def routed_name(name):
        if name in places:
            return name
        candidates = by_base.get(name.split("$")[0], [])
        return candidates[0] if len(candidates) == 1 else None

    changed = {name for name in cells if is_boundary(cells[name][0])
               and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed)}
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in changed):
            fail(f"no register matches {pattern}")
    new_registers = sorted(name for name in changed if routed_name(name) is None)
    kept_registers = sorted(name for name in changed if routed_name(name) is not None)

    # Drivers and loads of the new netlist
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, bit, net in pins:
            if is_output(master, pin):
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, bit_pin(pin, bit))
            else:
                loads[net].append((name, bit_pin(pin, bit)))
    for port in in_ports:
        driver[port] = ("PORT", port)

    # Where the change sits: the changed registers that the routed design already has
    points = [places[routed_name(name)][1:] for name in kept_registers if places[routed_name(name)][1] is not None]
    if not points:
        fail("none of the changed registers is placed in the routed design")
    site = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def distance(instance):
        x, y = places[instance][1:]
        return abs(x - site[0]) + abs(y - site[1])

    def anchor(net):
        """The routed design's net at the nearest unchanged register, block or output port that the net feeds."""
        choices = []
        for instance, pin in loads.get(net, []):
            if instance in changed or routed_name(instance) is None or pin in CLOCK_PINS:
                continue
            if not is_boundary(cells[instance][0]):
                continue
            routed = pin_nets.get((routed_name(instance), pin))
            if routed and places[routed_name(instance)][1] is not None:
                choices.append((distance(routed_name(instance)), routed))
        if choices:
            return min(choices)[1]
        for port in sorted(out_ports):
            if port == net and port in port_nets:
                return port_nets[port]
        return None

    # An input port that feeds one buffer in the routed design is read behind that buffer, as the rest of the
    # design reads it.
    net_loads = defaultdict(list)
    for (instance, pin), routed in pin_nets.items():
        net_loads[routed].append((instance, pin))

    def port_input(routed):
        loads = net_loads.get(routed, [])
        if len(loads) == 1:
            instance, pin = loads[0]
            if places[instance][0].startswith("sg13g2_buf_") and (instance, "X") in pin_nets:
                return pin_nets[(instance, "X")]
        return routed

    nets = {}            # routed-design net name -> (variable, made here)
    cells_made = []      # (variable, master, name)
    connections = []     # (cell variable, pin, net variable)
    reconnections = []   # (register, pin, net variable)
    mapped = {}
    created_cells = []
    count = {"net": 0, "cell": 0}

    def fresh(kind):
        count[kind] += 1
        return f"{args.prefix}{kind}_{count[kind]}"

    def net_variable(name, made):
        if name not in nets:
            nets[name] = (f"n{len(nets) + 1}", made)
        return name

    # Nets of the new netlist that carry a value the routed design already has at a register's pin, by name
    same = {}
    for item in args.same:
        pattern, target = item.split("=")
        register, pin = target.rsplit(":", 1)
        regex = re.compile(re.escape(pattern).replace(r"\*", r"(\d+)") + "$")
        for net in loads:
            found = regex.match(net)
            if not found:
                continue
            instance = routed_name(register.replace("*", found.group(1)) + "$")
            if instance is None or (instance, pin) not in pin_nets:
                fail(f"{net}: no pin {pin} of {register.replace('*', found.group(1))} in the routed design")
            same[net] = pin_nets[(instance, pin)]
    if args.same and not same:
        fail("no net matches " + " ".join(args.same))

    def map_net(net):
        if net in mapped:
            return mapped[net]
        if net in same:
            mapped[net] = net_variable(same[net], False)
            return mapped[net]
        source = driver.get(net)
        if source is None:
            fail(f"net {net} has no driver")
        instance, pin = source
        if instance == "PORT":
            if net not in port_nets:
                fail(f"port {net} has no net in the routed design")
            mapped[net] = net_variable(port_input(port_nets[net]), False)
        elif instance in new_registers:
            fail(f"net {net} of new register {instance} was not made")
        elif is_boundary(cells[instance][0]):
            routed = pin_nets.get((routed_name(instance), pin))
            if routed is None:
                fail(f"{instance}/{pin} has no net in the routed design")
            mapped[net] = net_variable(routed, False)
        else:
            routed = anchor(net)
            if routed is not None:
                mapped[net] = net_variable(routed, False)
            else:
                mapped[net] = net_variable(fresh("net"), True)
                copy_cell(instance)
        return mapped[net]

    def copy_cell(instance):
        master, pins = cells[instance]
        name = fresh("cell")
        variable = f"c{len(cells_made) + 1}"
        created_cells.append(name)
        cells_made.append((variable, master, name))
        for pin, bit, net in pins:
            if is_output(master, pin) and net not in mapped:
                mapped[net] = net_variable(fresh("net"), True)
        for pin, bit, net in pins:
            target = mapped[net] if is_output(master, pin) else map_net(net)
            connections.append((variable, bit_pin(pin, bit), target))

    # New registers first, so that cones that read them find their nets
    for name in new_registers:
        master, pins = cells[name]
        for pin, bit, net in pins:
            if is_output(master, pin):
                mapped[net] = net_variable(fresh("net"), True)

    for name in new_registers:
        master, pins = cells[name]
        variable = f"c{len(cells_made) + 1}"
        cells_made.append((variable, scan.get(master, master), name))
        for pin, bit, net in pins:
            if pin in CLOCK_PINS:
                continue
            target = mapped[net] if is_output(master, pin) else map_net(net)
            connections.append((variable, bit_pin(pin, bit), target))

    for name in kept_registers:
        master, pins = cells[name]
        for pin, bit, net in pins:
            if pin == "D":
                reconnections.append((routed_name(name), pin, map_net(net)))

    # A signal of the routed design that feeds many new pins reaches them through a buffer of its own, so that the
    # old net gains one pin and keeps its timing, and repair has a new driver to size.
    fanout = defaultdict(list)
    for index, (variable, pin, net) in enumerate(connections):
        if not nets[net][1]:
            master = next(m for v, m, n in cells_made if v == variable)
            if not is_output(scan_inverse.get(master, master), pin.split("[")[0]):
                fanout[net].append(index)
    driver_of = {}
    for (instance, pin), routed in pin_nets.items():
        master = places.get(instance, (None,))[0]
        if master in outputs and pin in outputs[master]:
            driver_of[routed] = instance
    shared_buffers = []
    for net, indices in sorted(fanout.items()):
        if len(indices) <= args.shared_loads:
            continue
        name = fresh("cell")
        if net in driver_of:
            shared_buffers.append((name, driver_of[net]))
        variable = f"c{len(cells_made) + 1}"
        created_cells.append(name)
        cells_made.append((variable, args.buffer, name))
        output = net_variable(fresh("net"), True)
        connections.append((variable, "A", net))
        connections.append((variable, "X", output))
        for index in indices:
            cell, pin, _ = connections[index]
            connections[index] = (cell, pin, output)

    created_nets = [name for name, (variable, made) in nets.items() if made]
    commands = []
    for name, (variable, made) in nets.items():
        if made:
            commands.append(f"set {variable} [odb::dbNet_create $block {{{db_name(name)}}}]")
        else:
            commands.append(f"set {variable} [$block findNet {{{db_name(name)}}}]")
            commands.append(f"if {{${variable} eq \"NULL\"}} {{ error {{eco: no net {name}}} }}")
        commands.append(f"lappend eco_touched {{{db_name(name)}}}")
    for variable, master, name in cells_made:
        commands.append(f"set {variable} [odb::dbInst_create $block [$db findMaster {master}] {{{db_name(name)}}}]")
    for variable, pin, net in connections:
        commands.append(f"[${variable} findITerm {pin}] connect ${nets[net][0]}")
    for register, pin, net in reconnections:
        commands.append(f"set pin [[$block findInst {{{db_name(register)}}}] findITerm {pin}]")
        commands.append("lappend eco_touched [[$pin getNet] getName]")
        commands.append("$pin disconnect")
        commands.append(f"$pin connect ${nets[net][0]}")

    with open(args.out, "w") as file:
        file.write("# Generated by scripts/eco_cones.py from the new netlist and the routed DEF; not edited by hand.\n")
        file.write(f"set eco_site {{{site[0]:.0f} {site[1]:.0f}}}\n")
        file.write("set eco_new_registers {" + " ".join("{" + db_name(n) + "}" for n in new_registers) + "}\n")
        file.write("set eco_kept_registers {" + " ".join("{" + db_name(routed_name(n)) + "}" for n in kept_registers) + "}\n")
        file.write("set eco_new_cells {" + " ".join(created_cells) + "}\n")
        file.write("set eco_new_nets {" + " ".join(created_nets) + "}\n")
        file.write("set eco_shared_buffers {" + " ".join("{" + b + " {" + db_name(d) + "}}" for b, d in shared_buffers) + "}\n")
        file.write("set eco_touched {}\n")
        file.write("\n".join(commands) + "\n")
    print(f"eco_cones: {len(new_registers)} new registers, {len(kept_registers)} changed registers, "
          f"{len(created_cells)} gates copied, {len(created_nets)} nets made, "
          f"{len(nets) - len(created_nets)} signals taken from the routed design")


if __name__ == "__main__":
    main()
