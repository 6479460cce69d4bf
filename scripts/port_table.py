#!/usr/bin/env python3
# ==============================================================================
# port_table.py : port timing table from the hand-off views
# ==============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

DESIGN  = "vendace_mrl"
MODES   = ("func", "shift")
CORNERS = ("SS", "FF")
LOAD    = 5.0

# Port groups: rows of the first column, base name, direction and mode
GROUPS = [
    (["``rx_dataK``, ``rx_validK``,", "``rx_markerK``"], r"rx_(data|valid|marker)\d", "input",  "func"),
    (["``dfi_rddata``,", "``dfi_rddata_valid``"],        r"dfi_rddata(_valid)?",      "input",  "func"),
    (["``ring_in_*``"],                                  r"ring_in_\w+",              "input",  "func"),
    (["``rsp_*``"],                                      r"rsp_\w+",                  "output", "func"),
    (["``lnk_*``"],                                      r"lnk_\w+",                  "output", "func"),
    (["``dfi_*`` outputs"],                              r"dfi_\w+",                  "output", "func"),
    (["``ring_out_*``"],                                 r"ring_out_\w+",             "output", "func"),
    (["``scan_in``, in shift"],                          r"scan_in",                  "input",  "shift"),
    (["``scan_out``, in shift"],                         r"scan_out",                 "output", "shift"),
]

HEADER = ["Ports", "Clock", "Setup SS", "Hold FF", "Model at SS", "Model at FF"]
WIDTHS = [33,      8,       8,          7,         30,            30]

ARC_ROLES = {
    "setup_rising":  "setup",
    "setup_falling": "setup",
    "hold_rising":   "hold",
    "hold_falling":  "hold",
    "rising_edge":   "output",
    "falling_edge":  "output",
}

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def fail(message):
    print(f"FAIL port_table: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"{path} not found")
    return path.read_text()


# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------

WORST_LINE = re.compile(rf"worst (setup|hold) ({NUMBER})")
PORT_LINE  = re.compile(rf"port (\S+) ({NUMBER}|INF) ({NUMBER}|INF)")


def slack(text):
    return math.inf if text == "INF" else float(text)


def read_slacks(path):
    worst = {}
    ports = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if match := WORST_LINE.fullmatch(line):
            worst[match[1]] = float(match[2])
        elif match := PORT_LINE.fullmatch(line):
            ports[match[1]] = (slack(match[2]), slack(match[3]))
        else:
            fail(f"{path}:{number}: cannot parse '{line}'")
    for check in ("setup", "hold"):
        if check not in worst:
            fail(f"{path}: no worst {check} line")
    return ports


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, kind, name):
        self.kind       = kind
        self.name       = name
        self.attributes = {}
        self.groups     = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_LINES = [
    ("open",    re.compile(r'(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{')),
    ("close",   re.compile(r'\}')),
    ("complex", re.compile(r'(\w+)\s*\((.*)\)\s*;')),
    ("simple",  re.compile(r'(\w+)\s*:\s*("[^"]*"|[^";]*?)\s*;?')),
    ("comment", re.compile(r'/\*.*\*/')),
    ("blank",   re.compile(r'')),
]


def read_liberty(path):
    root = Group("file", path.name)
    stack = [root]
    for number, line in enumerate(read(path).splitlines(), 1):
        text = line.strip()
        for kind, pattern in LIBERTY_LINES:
            match = pattern.fullmatch(text)
            if match:
                break
        else:
            fail(f"{path}:{number}: cannot parse '{text}'")

        if kind == "open":
            group = Group(match[1], match[2])
            stack[-1].groups.append(group)
            stack.append(group)
        elif kind == "close":
            if len(stack) == 1:
                fail(f"{path}:{number}: unmatched closing brace")
            stack.pop()
        elif kind in ("complex", "simple"):
            stack[-1].attributes[match[1]] = match[2].strip().strip('"')

    if len(stack) != 1:
        fail(f"{path}: ends inside group {stack[-1].kind} ({stack[-1].name})")
    cells = [cell for library in root.find("library") for cell in library.find("cell")]
    if [cell.name for cell in cells] != [DESIGN]:
        fail(f"{path}: expected the one cell {DESIGN}, found {[cell.name for cell in cells]}")
    return root.find("library")[0], cells[0]


def numbers(text, path, where):
    values = [value.strip() for value in text.split(",")]
    if not all(re.fullmatch(NUMBER, value) for value in values):
        fail(f"{path}: {where}: cannot read the numbers '{text}'")
    return [float(value) for value in values]


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if point <= index[low + 1] or low == len(index) - 2:
            break
    span = index[low + 1] - index[low]
    return values[low] + (values[low + 1] - values[low]) * (point - index[low]) / span


def lookup(table, templates, load, path, where):
    values = numbers(table.attributes.get("values", ""), path, where)
    if table.name == "scalar":
        if len(values) != 1:
            fail(f"{path}: {where}: scalar table with {len(values)} values")
        return values[0]

    template = templates.get(table.name)
    if template is None:
        fail(f"{path}: {where}: no template {table.name}")
    if "variable_2" in template.attributes or "index_2" in table.attributes:
        fail(f"{path}: {where}: two-dimensional table {table.name} is not handled")
    variable = template.attributes.get("variable_1")
    if variable != "total_output_net_capacitance":
        fail(f"{path}: {where}: table on {variable} is not handled")
    index = numbers(table.attributes.get("index_1", template.attributes.get("index_1", "")), path, where)
    if len(index) != len(values):
        fail(f"{path}: {where}: {len(index)} index points for {len(values)} values")
    return interpolate(index, values, load)


# ------------------------------------------------------------------------------
# Arcs of each pin
# ------------------------------------------------------------------------------

class Pin:
    def __init__(self, direction):
        self.direction = direction
        self.clocks    = set()
        self.setup     = []
        self.hold      = []
        self.output    = []


def read_model(path):
    library, cell = read_liberty(path)
    templates = {template.name: template for template in library.find("lu_table_template")}
    pins = {}

    groups = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    for group in groups:
        pin = Pin(group.attributes.get("direction"))
        pins[group.name] = pin

        # A timer adds the pin's own capacitance to the load on the port.
        load = LOAD + float(group.attributes.get("capacitance", "0"))

        for timing in group.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if kind not in ARC_ROLES:
                fail(f"{path}: pin {group.name}: arc of type {kind} is not handled")

            role = ARC_ROLES[kind]
            tables = ("cell_rise", "cell_fall") if role == "output" else ("rise_constraint", "fall_constraint")
            where = f"pin {group.name}, {kind} arc"
            values = [lookup(table, templates, load, path, where)
                      for table in timing.groups if table.kind in tables]
            if not values:
                fail(f"{path}: {where} has no {' or '.join(tables)} table")
            getattr(pin, role).extend(values)
            pin.clocks.add(timing.attributes.get("related_pin"))
    return pins


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

def read_views(views):
    slacks = {}
    models = {}
    for mode in MODES:
        for corner in CORNERS:
            name = f"{DESIGN}_{mode}_{corner}"
            slacks[mode, corner] = read_slacks(views / "logs" / f"{name}.slack")
            models[mode, corner] = read_model(views / f"{name}.lib")

    # A file cut at a line end would drop ports unseen. The models also list
    # the supply pins, which carry no arcs.
    reference = set(slacks["func", "SS"])
    for (mode, corner), ports in slacks.items():
        if set(ports) != reference:
            missing = sorted(reference - set(ports))
            extra = sorted(set(ports) - reference)
            fail(f"{DESIGN}_{mode}_{corner}.slack: ports differ from the func SS slack file, "
                 f"missing {missing[:4]}, extra {extra[:4]}")
    for (mode, corner), pins in models.items():
        missing = sorted(reference - set(pins))
        if missing:
            fail(f"{DESIGN}_{mode}_{corner}.lib: no pin for ports {missing[:4]}")
        for name in set(pins) - reference:
            if pins[name].clocks:
                fail(f"{DESIGN}_{mode}_{corner}.lib: pin {name} has arcs but no slack line")
            del pins[name]
    return slacks, models


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def clock_label(ports, model):
    clocks = {}
    for port in ports:
        if len(model[port].clocks) != 1:
            fail(f"port {port} has arcs on clocks {sorted(model[port].clocks)}")
        clocks[port] = next(iter(model[port].clocks))

    if len(set(clocks.values())) == 1:
        return next(iter(clocks.values()))
    if all(clock == "rx_clk" + base_name(port)[-1] for port, clock in clocks.items()):
        return "rx_clkK"
    return "chain's"


def model_cell(ports, model, direction, name):
    if direction == "input":
        for port in ports:
            for role in ("setup", "hold"):
                if not getattr(model[port], role):
                    fail(f"{name}.lib: port {port} has no {role} arc")
        setup = max(value for port in ports for value in model[port].setup)
        hold = max(value for port in ports for value in model[port].hold)
        return f"setup {setup:,.1f}, hold {hold:,.1f}"

    for port in ports:
        if not model[port].output:
            fail(f"{name}.lib: port {port} has no clock-to-output arc")
    delays = [value for port in ports for value in model[port].output]
    return f"clock-to-output {min(delays):,.1f} to {max(delays):,.1f}"


def least_slack(ports, slacks, column, check, name):
    values = []
    for port in ports:
        value = slacks[port][column]
        if math.isinf(value):
            fail(f"{name}.slack: port {port} has no {check} slack")
        values.append(value)
    return f"{min(values):+,.1f}"


def table_rows(slacks, models):
    rows = []
    for labels, pattern, direction, mode in GROUPS:
        model = models[mode, "SS"]
        ports = [port for port, pin in model.items()
                 if pin.direction == direction and re.fullmatch(pattern, base_name(port))]
        if not ports:
            fail(f"group {' '.join(labels)} matches no {direction} port")

        rows.append([labels,
                     [clock_label(ports, model)],
                     [least_slack(ports, slacks[mode, "SS"], 0, "setup", f"{DESIGN}_{mode}_SS")],
                     [least_slack(ports, slacks[mode, "FF"], 1, "hold", f"{DESIGN}_{mode}_FF")],
                     [model_cell(ports, models[mode, "SS"], direction, f"{DESIGN}_{mode}_SS")],
                     [model_cell(ports, models[mode, "FF"], direction, f"{DESIGN}_{mode}_FF")]])
    return rows


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

def render(rows, run):
    widths = [max([minimum, len(title)] + [len(line) for row in rows for line in row[column]])
              for column, (minimum, title) in enumerate(zip(WIDTHS, HEADER))]
    rule = "  ".join("=" * width for width in widths)

    def lines(cells):
        height = max(len(cell) for cell in cells)
        for number in range(height):
            texts = [cell[number] if number < len(cell) else "" for cell in cells]
            yield "  ".join(text.ljust(width) for text, width in zip(texts, widths)).rstrip()

    table = [rule, *lines([[title] for title in HEADER]), rule]
    for row in rows:
        table.extend(lines(row))
    table.append(rule)

    return "\n".join([
        f".. Generated by scripts/port_table.py from the views of {run}; do not edit.",
        "",
        "The least port slack under sign-off's constraints, with their OCV derates, and",
        "the arcs of the timing models, which carry none, are listed below for each",
        f"group of ports in func (the scan ports in shift) on {run}, in ps.",
        "",
        *table,
        "",
        "The model columns give the largest setup and hold arc over a group's bits,",
        "and the range of its clock-to-output arcs. Each setup and hold arc is a single",
        "value in the model, with no index of input slew. The clock-to-output arcs",
        "depend on the output load alone and are read as a timer reads them, at a",
        "5 fF load on the port plus the pin's own capacitance in the model.",
        "",
    ])


def main():
    parser = argparse.ArgumentParser(description="Write the per-port timing table from the hand-off views.")
    parser.add_argument("--views", type=Path, default=Path("build/views"), help="hand-off views folder")
    parser.add_argument("--run", required=True, help='run named in the table, such as "run 09, release 1.2"')
    parser.add_argument("--output", type=Path, default=Path("doc/port_table.rst"), help="RST file written")
    arguments = parser.parse_args()

    if not arguments.views.is_dir():
        fail(f"{arguments.views} is not a folder")
    if not arguments.output.parent.is_dir():
        fail(f"{arguments.output.parent} is not a folder")
    slacks, models = read_views(arguments.views)
    text = render(table_rows(slacks, models), arguments.run)

    arguments.output.write_text(text)
    print(f"wrote {arguments.output}: {len(GROUPS)} port groups from {arguments.views}")


if __name__ == "__main__":
    main()
