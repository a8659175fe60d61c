#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.001


class InputFault(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputFault(f"{path}: cannot be read ({error.strerror})")


# INPUT FILES
def read_report(path):
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise InputFault(f"{path}: not JSON ({error})")
    figures = report.get("figures", {})
    needed = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_energy_nj",
              "workload_ns", "period_ns")
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputFault(f"{path}: no figure {', '.join(missing)}")
    return report


def read_instances(path):
    text = read_text(path)
    lines = text.split("\n")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if lines[0] != header:
        raise InputFault(f"{path} line 1: not the header of an instance table")
    if lines[-1] == "":
        lines.pop()
    else:
        raise InputFault(f"{path} line {len(lines)}: cut off before its end of line")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise InputFault(f"{path} line {number}: unparsed: {line[:100]!r}")
        if not all(map(math.isfinite, (internal, switching, leakage, total))):
            raise InputFault(f"{path} line {number}: not a finite power: {line[:100]!r}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise InputFault(f"{path} line {number}: parts do not add up to the total")
        if fields[0] in rows:
            raise InputFault(f"{path} line {number}: instance {fields[0]} given twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise InputFault(f"{path}: no instance")
    return rows


def read_libraries(path):
    found = re.search(r"set ::so::libs \[list (.*?)\]\s*$", read_text(path), re.M)
    if not found:
        raise InputFault(f"{path}: no list of libraries")
    return re.findall(r'"([^"]+)"', found.group(1))


def read_clocks(path):
    clocks = {}
    for line in read_text(path).splitlines():
        found = re.match(r"\s*create_clock\s.*-name\s+(\S+).*-period\s+([0-9.]+).*get_ports\s+\{?([^}\]\s]+)", line)
        if found:
            clocks[found.group(3)] = (found.group(1), float(found.group(2)))
    if not clocks:
        raise InputFault(f"{path}: no create_clock on a port")
    return clocks


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith("set "):
            continue
        found = pattern.match(line)
        if not found:
            raise InputFault(f"{path} line {number}: unparsed: {line[:100]!r}")
        name = re.sub(r"\\(.)", r"\1", found.group(1))
        activity[name] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise InputFault(f"{path}: no pin activity")
    return activity


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.reset_pins = set()
        self.scan_enable_pins = set()
        self.scan_in_pins = set()
        self.sequential = None
        self.gate = False
        self.memory = False
        self.macro = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]

    def role(self, pin):
        if pin in self.clock_pins:
            return "clock"
        if pin in self.reset_pins:
            return "reset"
        if pin in self.scan_enable_pins:
            return "scan_enable"
        if pin in self.scan_in_pins:
            return "scan_in"
        return "data"


def read_liberty(path, cells):
    stack = []
    cell = None
    pin = None
    group = re.compile(r"\s*(\w+)\s*\((.*?)\)\s*\{")
    attribute = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for line in read_text(path).splitlines():
        found = group.match(line)
        if found:
            kind, name = found.group(1), found.group(2).split(",")[0].strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, Cell(name))
            elif kind in ("pin", "bus") and cell:
                pin = re.sub(r"\[.*", "", name)
            elif kind in ("ff", "latch") and cell and "test_cell" not in stack:
                cell.sequential = "flop" if kind == "ff" else "latch"
            elif kind == "memory" and cell:
                cell.memory = True
        else:
            found = attribute.match(line)
            if found and cell:
                key, value = found.group(1), found.group(2).strip()
                inside_pin = stack and stack[-1] in ("pin", "bus")
                in_test = "test_cell" in stack
                if inside_pin and key == "direction" and not in_test:
                    cell.directions.setdefault(pin, value)
                elif inside_pin and key == "function" and not in_test:
                    cell.functions[pin] = value
                elif inside_pin and key == "clock" and value == "true" and not in_test:
                    cell.clock_pins.add(pin)
                elif inside_pin and key == "signal_type" and in_test:
                    if value == "test_scan_enable":
                        cell.scan_enable_pins.add(pin)
                    elif value == "test_scan_in":
                        cell.scan_in_pins.add(pin)
                elif stack and stack[-1] in ("ff", "latch") and key in ("clear", "preset"):
                    cell.reset_pins.update(re.findall(r"\w+", value))
                elif stack and stack[-1] in ("ff", "latch") and key in ("clocked_on", "enable"):
                    cell.clock_pins.update(re.findall(r"\w+", value))
                elif key == "clock_gating_integrated_cell":
                    cell.gate = True
                elif key == "is_macro_cell" and value == "true":
                    cell.macro = True
        for _ in range(line.count("}")):
            if stack:
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
    if not cells:
        raise InputFault(f"{path}: no cell")


def is_buffer(cell):
    outputs = cell.outputs()
    if len(outputs) != 1:
        return False
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    return len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})")


# NETLIST
def net_names(expression):
    names = []
    token = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\s*\[[0-9:]+\])?)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)")
    for escaped, plain, _ in token.findall(expression):
        if escaped:
            names.append(escaped)
        elif plain:
            names.append(plain.replace(" ", ""))
    return names


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read_text(path), flags=re.S)
    instances = {}
    ports = {}
    aliases = []
    connection = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("module", "endmodule", "wire", "supply0", "supply1", "reg"):
            continue
        if word in ("input", "output", "inout"):
            found = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            for name in net_names(found.group(4)):
                if found.group(2) is None:
                    ports[name] = word
                else:
                    high, low = int(found.group(2)), int(found.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = word
            continue
        if word == "assign":
            found = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if found:
                aliases.append((net_names(found.group(1)), net_names(found.group(2))))
            continue
        found = re.match(r"(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise InputFault(f"{path}: unparsed statement: {statement[:100]!r}")
        name = found.group(2).lstrip("\\")
        pins = {pin: net_names(expression) for pin, expression in connection.findall(found.group(3))}
        instances[name] = (found.group(1), pins)
    if not instances:
        raise InputFault(f"{path}: no instance")
    return instances, ports, aliases


# NAMES
# Dots divide the hierarchy in the names of the power table and the netlist.
def scopes(name):
    return name.split(".")


def strip_synthesis(leaf):
    return leaf.split("$", 1)[0]


def unit_of(name, depth, merged=frozenset()):
    parts = scopes(name)[:-1]
    if not parts:
        return None
    end = len(parts)
    levels = 0
    for index, part in enumerate(parts):
        if not part.startswith("g_"):
            levels += 1
            end = index + 1
            if levels == depth:
                break
    unit = []
    key = []
    for part in parts[:end]:
        scope = re.sub(r"\[\d+\]$", "", part)
        unit.append(f"{scope}[*]" if ".".join(key + [scope]) in merged else part)
        key.append(f"{scope}[*]" if scope != part else part)
    return ".".join(unit)


# A generate scope of more than four copies makes one unit, such as the frame buffer's words.
def merged_scopes(names):
    copies = defaultdict(set)
    for name in names:
        prefix = []
        for part in scopes(name)[:-1]:
            found = re.match(r"(g_\w+)\[(\d+)\]$", part)
            if found:
                copies[".".join(prefix + [found.group(1)])].add(found.group(2))
                prefix.append(found.group(1) + "[*]")
            else:
                prefix.append(part)
    return frozenset(scope for scope, indices in copies.items() if len(indices) > 4)


def register_group(name):
    parts = scopes(name)
    leaf = re.sub(r"\[\d+\]", "", strip_synthesis(parts[-1]))
    return ".".join([re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]] + [leaf])


FLAT_PATTERNS = (
    (r"^rebuffer\d+$", "timing repair buffers"),
    (r"^(fanout|load_slew|max_cap|max_length|wire|split)\d+$", "slew, load and fanout repair buffers"),
    (r"^hold\d+$", "hold buffers"),
    (r"^(input|output|slice_output)\d+$", "port buffers"),
    (r"^remap\d+$", "synthesis remapped cells"),
    (r"^eco_cell_\d+$", "ECO cells"),
    (r"^scan_lockup_\d+$", "scan lockup latches"),
)


def flat_row(name, kind):
    if kind == "clock buffers":
        return "clock tree"
    if kind == "fill, tie and antenna cells":
        return kind
    if re.match(r"^(clkbuf|clkload|clock)_", name):
        return "clock-named cells off the clock nets"
    for pattern, row in FLAT_PATTERNS:
        if re.match(pattern, name):
            return row
    if re.match(r"^_\d+_$", name):
        return "synthesis buffers" if kind == "data buffers" else "synthesis gates"
    if kind in ("flops", "latches", "clock gates", "memories"):
        return "registers of the top module"
    return "other: " + re.sub(r"\d+", "N", name)


# TABLES
def table(title, columns, rows, total=None):
    print(title)
    print("-" * len(title))
    print()
    cells = [[str(value) for value in row] for row in rows]
    if total:
        cells_total = [str(value) for value in total]
    widths = [max([len(column)] + [len(row[index]) for row in cells] + ([len(cells_total[index])] if total else []))
              for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        out = []
        for index, value in enumerate(values):
            out.append(value.ljust(widths[index]) if index == 0 else value.rjust(widths[index]))
        return "  ".join(out).rstrip()

    print(rule)
    print(line(columns))
    print(rule)
    for row in cells:
        print(line(row))
    if total:
        print(rule)
        print(line(cells_total))
    print(rule)
    print()


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group, unit and kind of cell.")
    parser.add_argument("run", help="a sign-off run folder")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=RUN",
                        help="sign-off run of a hardened block, by default the folder beside RUN named after it")
    parser.add_argument("--depth", type=int, default=1, help="instance levels that name a unit")
    parser.add_argument("--registers", type=int, default=25, help="register groups listed")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    try:
        report = read_report(run / "report.json")
        figures = report["figures"]
        rows = read_instances(run / "power/instances.tsv")
        cells = {}
        for library in read_libraries(run / "power/power.tcl"):
            read_liberty(library, cells)
        clocks = read_clocks(run / "power/mode.sdc")
        activity = read_activity(run / "activity/activity.tcl")
        instances, ports, aliases = read_netlist(run / "layout/final.v")
    except InputFault as fault:
        fail(f"input {fault}")

    unknown = sorted({cell for cell, *_ in rows.values() if cell not in cells})
    if unknown:
        fail(f"input liberty: no Liberty cell for {', '.join(unknown[:5])}")
    missing = [name for name, (cell, *_) in rows.items() if name not in instances and cells[cell].outputs()]
    if missing:
        fail(f"input netlist: {len(missing)} instances of the power table are not in layout/final.v, "
             f"such as {missing[0]}")

    # HARDENED BLOCKS
    # A block's own power comes from its own run, which the level adds once for each instance.
    blocks = {}
    given = dict(item.split("=", 1) for item in arguments.block)
    for cell_name in sorted({cell for cell, *_ in rows.values() if cells[cell].macro and not cells[cell].memory}):
        block_run = Path(given.get(cell_name, run.parent / cell_name))
        try:
            block_report = read_report(block_run / "report.json")
        except InputFault as fault:
            fail(f"input block {cell_name}: {fault}")
        if block_report.get("top") != cell_name:
            fail(f"input block {cell_name}: {block_run} is the run of {block_report.get('top')}")
        blocks[cell_name] = (block_run, block_report["figures"]["power_mw"] * 1e-3)

    # NETS
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in aliases:
        for a, b in zip(left, right):
            parent[find(a)] = find(b)

    drivers = {}
    loads = defaultdict(list)
    for name, (cell_name, pins) in instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin, nets in pins.items():
            direction = cell.directions.get(pin)
            for net in nets:
                if direction in ("output", "inout"):
                    drivers[find(net)] = (name, pin)
                elif direction == "input":
                    loads[find(net)].append((name, pin))

    # KINDS
    # Clock nets are those reached from a clock port through combinational cells and the clock input of a gate.
    clock_nets = {}
    sink_clock = {}
    queue = []
    for port, (clock, period) in clocks.items():
        if port not in ports:
            fail(f"input netlist: no clock port {port}")
        clock_nets[find(port)] = (clock, None)
        queue.append(find(port))
    clock_cells = set()
    while queue:
        net = queue.pop()
        clock, gate = clock_nets[net]
        for name, pin in loads.get(net, ()):
            cell = cells[instances[name][0]]
            role = cell.role(pin)
            if cell.gate and role == "clock":
                outputs = [find(n) for p in cell.outputs() for n in instances[name][1].get(p, ())]
                source = (clock, name)
            elif cell.sequential or cell.memory or cell.macro:
                if role == "clock":
                    sink_clock[name] = (clock, gate)
                continue
            elif not cell.gate:
                clock_cells.add(name)
                outputs = [find(n) for p in cell.outputs() for n in instances[name][1].get(p, ())]
                source = (clock, gate)
            else:
                continue
            for out in outputs:
                if out not in clock_nets:
                    clock_nets[out] = source
                    queue.append(out)

    def kind_of(name, cell_name):
        cell = cells[cell_name]
        if cell.memory:
            return "memories"
        if cell.macro:
            return "hardened blocks"
        if cell.gate:
            return "clock gates"
        if cell.sequential == "flop":
            return "flops"
        if cell.sequential == "latch":
            return "latches"
        if name in clock_cells:
            return "clock buffers"
        outputs = cell.outputs()
        if not outputs or all(cell.functions.get(pin, "x").strip() in ("0", "1") for pin in outputs):
            return "fill, tie and antenna cells"
        if is_buffer(cell) or cell_name.startswith("sg13g2_dlygate"):
            return "data buffers"
        return "gates"

    kinds = {name: kind_of(name, cell) for name, (cell, *_) in rows.items()}

    # TOTALS
    own_total = sum(row[4] for row in rows.values())
    block_rows = [(name, row[0]) for name, row in rows.items() if row[0] in blocks]
    block_total = sum(blocks[cell][1] for _, cell in block_rows)
    level_total = own_total + block_total
    reported = figures["power_mw"] * 1e-3

    # GROUPS
    print(f"{report.get('name', run.name)}: power at the typical corner on the workload run, from {run}")
    print()
    groups = [("clock", figures["clock_power_mw"]), ("sequential", figures["sequential_power_mw"]),
              ("combinational", figures["combinational_power_mw"]), ("macro", figures["macro_power_mw"])]
    groups += [(name, figures[f"{name}_power_mw"]) for name in ("internal", "switching", "leakage")]
    group_rows = [(name, f"{value:.3f}", share(value, figures["power_mw"])) for name, value in groups]
    cycles = figures["workload_ns"] / figures["period_ns"]
    table("Groups of report.json (mW)", ("group", "mW", "%"), group_rows,
          ("total", f"{figures['power_mw']:.3f}", "100.0"))
    print(f"Workload: {figures['workload_energy_nj']:.0f} nJ in {figures['workload_ns']:.0f} ns "
          f"({cycles:.0f} cycles of {figures['period_ns']} ns).")
    print()

    # UNITS
    merged = merged_scopes(rows)

    def unit_row(name, kind):
        unit = unit_of(name, arguments.depth, merged)
        if unit is not None:
            return unit
        if rows[name][0] in blocks:
            return name
        return flat_row(name, kind)

    by_unit = defaultdict(lambda: [0, 0.0])
    for name, row in rows.items():
        key = unit_row(name, kinds[name])
        by_unit[key][0] += 1
        by_unit[key][1] += row[4] if row[0] not in blocks else blocks[row[0]][1]
    unit_rows = sorted(by_unit.items(), key=lambda item: -item[1][1])
    table("Units, own cells (mW)", ("unit", "cells", "mW", "%"),
          [(name, count, milliwatts(power), share(power, level_total)) for name, (count, power) in unit_rows],
          ("total", sum(count for count, _ in by_unit.values()), milliwatts(level_total), "100.0"))

    # LOGIC BY THE REGISTERS IT FEEDS
    # A cell without hierarchy counts with the unit whose registers, memories or ports its fan-out reaches,
    # through combinational cells only. Reset, scan-enable and scan-in trees are rows of their own.
    endpoint_units = {}
    unit_index = {}

    def index_of(unit):
        if unit not in unit_index:
            unit_index[unit] = len(unit_index)
        return 1 << unit_index[unit]

    control_rows = {"reset": "reset tree", "scan_enable": "scan-enable tree", "scan_in": "scan chain wiring",
                    "clock": "clock enables"}
    for role in control_rows:
        index_of("(" + role + ")")
    for name, (cell_name, pins) in instances.items():
        if kinds.get(name) in ("flops", "latches", "memories", "hardened blocks", "clock gates"):
            endpoint_units[name] = unit_row(name, kinds[name])
    reach = {}

    def reach_of(name):
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in reach and not expanded:
                continue
            cell_name, pins = instances[current]
            cell = cells[cell_name]
            outs = [find(n) for p in cell.outputs() for n in pins.get(p, ())]
            if not expanded:
                reach[current] = 0
                stack.append((current, True))
                for net in outs:
                    for load, _ in loads.get(net, ()):
                        if load not in endpoint_units and load not in reach:
                            stack.append((load, False))
                continue
            mask = 0
            for net in outs:
                if ports.get(net) == "output":
                    mask |= index_of("output ports")
                for load, pin in loads.get(net, ()):
                    if load in endpoint_units:
                        role = cells[instances[load][0]].role(pin)
                        if cells[instances[load][0]].gate and role != "clock":
                            role = "data"
                        mask |= index_of(endpoint_units[load] if role == "data" else "(" + role + ")")
                    else:
                        mask |= reach.get(load, 0)
            reach[current] = mask
        return reach[name]

    attributed = defaultdict(lambda: [0, 0.0])
    masks = {}
    for name in rows:
        if kinds[name] in ("data buffers", "gates") and unit_of(name, arguments.depth) is None and name in instances:
            masks[name] = reach_of(name)
    unit_names = {1 << index: unit for unit, index in unit_index.items()}
    for name, row in rows.items():
        if name not in masks:
            key = unit_row(name, kinds[name])
        else:
            units = [unit for bit, unit in unit_names.items() if masks[name] & bit]
            data_units = sorted(unit for unit in units if not unit.startswith("("))
            if len(data_units) == 1:
                key = data_units[0]
            elif len(data_units) == 2:
                key = f"logic feeding {data_units[0]} and {data_units[1]}"
            elif data_units:
                key = f"logic feeding {len(data_units)} units"
            elif units:
                key = " and ".join(control_rows[unit.strip("()")] for unit in sorted(units))
            else:
                key = "logic with no load"
        attributed[key][0] += 1
        attributed[key][1] += row[4] if row[0] not in blocks else blocks[row[0]][1]

    # Shared logic below 10 uW a row is summed in one row.
    small = "logic feeding several units, in rows under 0.010 mW"
    for key in [key for key, (count, power) in attributed.items() if key.startswith("logic feeding") and power < 1e-5]:
        count, power = attributed.pop(key)
        attributed[small][0] += count
        attributed[small][1] += power
    attributed_rows = sorted(attributed.items(), key=lambda item: -item[1][1])
    table("Units with the logic that feeds them (mW)", ("unit", "cells", "mW", "%"),
          [(name, count, milliwatts(power), share(power, level_total)) for name, (count, power) in attributed_rows],
          ("total", sum(count for count, _ in attributed.values()), milliwatts(level_total), "100.0"))

    # KINDS
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, row in rows.items():
        entry = by_kind[kinds[name]]
        entry[0] += 1
        if row[0] in blocks:
            entry[4] += blocks[row[0]][1]
            continue
        for index in range(3):
            entry[index + 1] += row[index + 1]
        entry[4] += row[4]
    order = ("memories", "hardened blocks", "flops", "latches", "clock gates", "clock buffers", "data buffers",
             "gates", "fill, tie and antenna cells")
    kind_rows = [(kind, by_kind[kind][0], milliwatts(by_kind[kind][1]), milliwatts(by_kind[kind][2]),
                  milliwatts(by_kind[kind][3]), milliwatts(by_kind[kind][4]), share(by_kind[kind][4], level_total))
                 for kind in order if kind in by_kind]
    table("Kinds of cell (mW)", ("kind", "cells", "internal", "switching", "leakage", "mW", "%"), kind_rows,
          ("total", len(rows), "", "", "", milliwatts(level_total), "100.0"))
    for cell_name, (block_run, power) in blocks.items():
        count = sum(1 for _, cell in block_rows if cell == cell_name)
        print(f"Each {cell_name} counts with {power * 1e3:.3f} mW from {block_run / 'report.json'} "
              f"({count} instances, {count * power * 1e3:.3f} mW).")
    clock_kinds = by_kind["clock buffers"][4] + by_kind["clock gates"][4]
    sequential_kinds = by_kind["flops"][4] + by_kind["latches"][4]
    named = sum(1 for name in clock_cells if re.match(r"^(clkbuf|clkload|clock)_", name))
    stray = sum(1 for name, kind in kinds.items()
                if kind != "clock buffers" and re.match(r"^(clkbuf|clkload|clock)_", name))
    gates = sum(1 for kind in kinds.values() if kind == "clock gates")
    print(f"The clock nets, traced from {', '.join(sorted(clocks))} in the netlist, are driven by {len(clock_cells)} "
          f"buffers and inverters ({named} of them named as clock cells) and {gates} gates; {stray} clock-named "
          f"cells drive no clock net.")
    print(f"Clock buffers and gates {clock_kinds * 1e3:.3f} mW against the report's clock group "
          f"{figures['clock_power_mw']:.3f} mW; flops and latches {sequential_kinds * 1e3:.3f} mW against its "
          f"sequential group {figures['sequential_power_mw']:.3f} mW.")
    print()

    # CLOCK TREE
    by_cell = defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in rows.items():
        if kinds[name] in ("clock buffers", "clock gates"):
            entry = by_cell[(kinds[name], row[0])]
            entry[0] += 1
            entry[1] += row[4]
            entry[2] += row[2]
    tree_rows = sorted(by_cell.items(), key=lambda item: (item[0][0], -item[1][1]))
    table("Clock tree by cell (mW)", ("cell", "kind", "cells", "switching", "mW"),
          [(cell, kind, count, milliwatts(switching), milliwatts(power))
           for (kind, cell), (count, power, switching) in tree_rows],
          ("total", "", sum(entry[0] for entry in by_cell.values()), milliwatts(sum(e[2] for e in by_cell.values())),
           milliwatts(sum(entry[1] for entry in by_cell.values()))))

    # REGISTER GROUPS
    # Q changes per clock edge: the Q pin's transitions against the rising edges at the clock pin.
    frequency = {clock: 1e9 / period for clock, period in clocks.values()}
    registers = defaultdict(lambda: {"count": 0, "power": 0.0, "edges": 0.0, "changes": 0.0, "gates": set(),
                                     "clocks": set(), "enabled": 0, "kind": set()})
    for name, row in rows.items():
        if kinds[name] not in ("flops", "latches"):
            continue
        group = registers[register_group(name)]
        group["count"] += 1
        group["power"] += row[4]
        group["kind"].add(kinds[name])
        cell = cells[row[0]]
        clock, gate = sink_clock.get(name, ("none", None))
        group["clocks"].add(clock)
        group["gates"].add("ungated" if gate is None else "gated")
        group["enabled"] += bool(re.search(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_", name))
        pin = next((p for p in cell.clock_pins if p in instances.get(name, ("", {}))[1]), None)
        edges = activity.get(f"{name}.{pin}", (0.0, 0.0))[0] / 2 if pin else 0.0
        output = "Q" if "Q" in cell.directions else cell.outputs()[0]
        changes = activity.get(f"{name}.{output}", (0.0, 0.0))[0]
        group["edges"] += edges
        group["changes"] += changes
    register_rows = []
    for group_name, group in sorted(registers.items(), key=lambda item: -item[1]["power"])[:arguments.registers]:
        clock_rate = sum(frequency.get(clock, 0.0) for clock in group["clocks"]) / max(len(group["clocks"]), 1)
        edge_ratio = group["edges"] / group["count"] / clock_rate if clock_rate else 0.0
        change_ratio = group["changes"] / group["edges"] if group["edges"] else 0.0
        register_rows.append((group_name, "/".join(sorted(group["kind"])), group["count"],
                              milliwatts(group["power"]), f"{1e6 * group['power'] / group['count']:.2f}",
                              "/".join(sorted(group["clocks"])) + " " + "/".join(sorted(group["gates"])),
                              f"{edge_ratio:.3f}", f"{change_ratio:.3f}", group["enabled"]))
    all_power = sum(group["power"] for group in registers.values())
    table(f"Register groups, the {len(register_rows)} largest of {len(registers)} (mW)",
          ("group", "kind", "bits", "mW", "uW/bit", "clock", "edges/cycle", "Q/edge", "DFFE"), register_rows,
          ("all registers", "", sum(group["count"] for group in registers.values()), milliwatts(all_power),
           "", "", "", "", ""))

    # MEMORIES
    hop = figures.get("bench_hop_cycles")
    memory_rows = []
    for name, row in sorted(rows.items()):
        if kinds[name] != "memories":
            continue
        values = [name, row[0].replace("RM_IHPSG13_", ""), milliwatts(row[4])]
        for pin in ("A_MEN", "A_REN", "A_WEN"):
            duty = activity.get(f"{name}.{pin}", (0.0, 0.0))[1]
            values.append(f"{duty:.4f}")
            if hop:
                values.append(f"{duty * hop:.0f}")
        memory_rows.append(values)
    columns = ["memory", "cell", "mW"]
    for pin in ("MEN", "REN", "WEN"):
        columns += [f"{pin} duty"] + ([f"{pin}/{hop:.0f}"] if hop else [])
    if memory_rows:
        table("Memories: power and the share of cycles each control pin is high", columns, memory_rows)
        if hop:
            print(f"A count in {hop:.0f} cycles, the hop's length in steady operation, is the duty times {hop:.0f}, averaged over the whole "
                  "workload run, whose idle and warm-up cycles make it lower than a count a hop.")
            print()

    # VERDICT
    difference = (level_total - reported) / reported if reported else math.inf
    parts = f"{own_total * 1e3:.3f} mW of own cells"
    if blocks:
        parts += f" and {block_total * 1e3:.3f} mW of hardened blocks"
    if abs(difference) > TOLERANCE:
        fail(f"power/total: {parts} make {level_total * 1e3:.3f} mW, report.json gives {reported * 1e3:.3f} mW "
             f"({100 * difference:+.3f} %, at most {100 * TOLERANCE:.1f} %)")
    print(f"PASS power/total: {parts} make {level_total * 1e3:.3f} mW, report.json gives {reported * 1e3:.3f} mW "
          f"({100 * difference:+.4f} %)")


if __name__ == "__main__":
    main()
