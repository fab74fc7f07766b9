#!/usr/bin/env python3
# ============================================================================
# power_record.py  Power tables from a sign-off run
# ============================================================================
# Run as: python3 scripts/power/power_record.py RUN_FOLDER OUT.rst
#         [--title TEXT] [--run TEXT] [--limits TOML]

import argparse
import glob
import json
import os
import re
import sys
import tomllib

PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
BUFFER = re.compile(r"^(clk)?(buf|inv|bufbuf|bufinv|dly)")
MUX = re.compile(r"^mux2i?_")
GATE = re.compile(r"^s?dlclkp_")
FLOP = re.compile(r"^(s|se|e)?df")
PHYSICAL = re.compile(r"^(fill|decap|tapvpwrvgnd|diode|tap)")
SUM_TOLERANCE = 0.001
PORT_TOLERANCE = 0.01
FLAG_POWER_W = 0.1e-3
FLAG_SHARE = 0.10
BANK_FLOOR_W = 50e-6


def fail(text):
    print(f"power_record: FAIL: {text}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def base(cell):
    return cell[len(PREFIX):] if cell.startswith(PREFIX) else None


# ============================================================================
# Arguments and inputs
# ============================================================================
parser = argparse.ArgumentParser(prog="power_record.py")
parser.add_argument("run_folder")
parser.add_argument("output")
parser.add_argument("--title")
parser.add_argument("--run", help="how the record names the run")
parser.add_argument("--limits", help="limits file with [power] macro_mw")
args = parser.parse_args()

folder = args.run_folder.rstrip("/")
instances_file = need(os.path.join(folder, "power", "instances.tsv"))
activity_file = need(os.path.join(folder, "activity", "activity.tcl"))
netlist_file = need(os.path.join(folder, "layout", "final.v"))
def_file = need(os.path.join(folder, "layout", "final.def"))
report_file = need(os.path.join(folder, "report.json"))
liberty_files = sorted(glob.glob(os.path.join(folder, "power", "*.lib")))
if not liberty_files:
    fail(f"no macro Liberty in {folder}/power")

with open(report_file) as report:
    report_data = json.load(report)
figures = report_data.get("figures", {})
if "power_mw" not in figures or "macro_power_mw" not in figures:
    fail(f"{report_file} has no power_mw or macro_power_mw figure")
signoff_mw = float(figures["power_mw"])
signoff_macro_mw = float(figures["macro_power_mw"])
design = report_data.get("name", os.path.basename(folder))
power_text = " ".join(item.get("text", "") for item in
                      report_data.get("checks", {}).get("power", {}).get("items", []))
corner = re.search(r"corner (\S+)", power_text)
corner = corner[1] if corner else "the typical corner"

limits_file = need(args.limits or os.path.join("signoff", f"{design}.limits.toml"))
with open(limits_file, "rb") as limits:
    macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
if not macro_mw:
    fail(f"no [power] macro_mw in {limits_file}")

# Instance power
POWER = {}
with open(instances_file) as table:
    header = table.readline().rstrip("\n").split("\t")
    expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if header != expected:
        fail(f"{instances_file}: header is not {' '.join(expected)}")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{instances_file} line {number}: {len(fields)} fields, not 6")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{instances_file} line {number}: a power is not a number")
        POWER[fields[0]] = (fields[1], *values)
if not POWER:
    fail(f"{instances_file} lists no instance")

# Pin activity: transitions per second and static probability
ACTIVITY = {}
set_line = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}')
with open(activity_file) as activity:
    for line in activity:
        if match := set_line.match(line):
            pin = re.sub(r"\\(.)", r"\1", match[1])
            ACTIVITY[pin] = (float(match[2]), float(match[3]))
if not ACTIVITY:
    fail(f"{activity_file} sets no activity")


def activity_of(pin):
    if pin not in ACTIVITY:
        fail(f"no activity for {pin}")
    return ACTIVITY[pin]


# ============================================================================
# Netlist
# ============================================================================
CELL = {}
PINS = {}
DRIVER = {}
LOADS = {}
PORT_INPUTS = set()

with open(netlist_file) as netlist:
    text = netlist.read()
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|\{[^}]*\}|[^()\s]*)\s*\)")
for statement in text.split(";"):
    statement = statement.strip()
    if statement.startswith("endmodule"):
        break
    if not statement or statement.startswith(("module", "wire", "output", "inout")):
        continue
    if statement.startswith("input"):
        for name in re.split(r"[\s,]+", re.sub(r"^input\s+(\[[^]]*\]\s*)?", "", statement)):
            if name:
                PORT_INPUTS.add(name)
        continue
    match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
    if not match:
        continue
    cell, name, body = match[1], match[2].lstrip("\\"), match[3]
    CELL[name] = cell
    pins = {}
    for pin, net in connection.findall(body):
        if net.startswith("{") or not net:
            continue
        net = net.lstrip("\\")
        pins[pin] = net
        if pin in OUTPUT_PINS:
            DRIVER[net] = (name, pin)
        else:
            LOADS.setdefault(net, []).append((name, pin))
    PINS[name] = pins
if not CELL:
    fail(f"{netlist_file} holds no instance")


def kind_of(cell):
    short = base(cell)
    if short is None:
        return None
    if GATE.match(short):
        return "gate"
    if FLOP.match(short):
        return "flop"
    if BUFFER.match(short):
        return "buffer"
    if MUX.match(short):
        return "mux"
    return "cell"


# ============================================================================
# Clock network
# ============================================================================
# Backward from every clock pin: the first clock gate met is the pin's gate,
# and the net with no driver or a driver other than a buffer, mux or gate is
# its root. Muxes are followed on the input that the function mode selects.
TRACE = {}


def trace_back(net):
    if net in TRACE:
        return TRACE[net]
    driver = DRIVER.get(net)
    result = (None, net)
    if driver:
        instance = driver[0]
        kind = kind_of(CELL[instance])
        pins = PINS[instance]
        if kind == "buffer" and "A" in pins:
            result = trace_back(pins["A"])
        elif kind == "mux" and "S" in pins:
            select = activity_of(f"{instance}.S")[1]
            result = trace_back(pins["A1" if select >= 0.5 else "A0"])
        elif kind == "gate":
            result = (instance, trace_back(pins["CLK"])[1])
    TRACE[net] = result
    return result


CLOCK_SINK = {}
for instance, cell in CELL.items():
    kind = kind_of(cell)
    pins = PINS[instance]
    if kind in ("flop", "gate") and "CLK" in pins:
        CLOCK_SINK[instance] = pins["CLK"]
    elif base(cell) is None:
        for pin in ("clk0", "clk1"):
            if pin in pins:
                CLOCK_SINK[f"{instance}/{pin}"] = pins[pin]

SINK_GATE = {}
SINK_ROOT = {}
for sink, net in CLOCK_SINK.items():
    SINK_GATE[sink], SINK_ROOT[sink] = trace_back(net)
ROOTS = sorted(set(SINK_ROOT.values()))

# Forward from the roots through buffers, muxes and gates, in every mode
CLOCK_NETS = set()
CLOCK_CELLS = set()
pending = list(ROOTS)
while pending:
    net = pending.pop()
    if net in CLOCK_NETS:
        continue
    CLOCK_NETS.add(net)
    for instance, pin in LOADS.get(net, []):
        kind = kind_of(CELL[instance])
        pins = PINS[instance]
        if kind == "buffer" and pin == "A":
            CLOCK_CELLS.add(instance)
            pending.append(pins.get("X", pins.get("Y")))
        elif kind == "mux" and pin in ("A0", "A1"):
            CLOCK_CELLS.add(instance)
            pending.append(pins.get("X", pins.get("Y")))
        elif kind == "gate" and pin == "CLK":
            pending.append(pins["GCLK"])
CLOCK_NETS.discard(None)

GATED = {}
for sink, gate in SINK_GATE.items():
    if gate and "/" not in sink and kind_of(CELL[sink]) == "flop":
        GATED.setdefault(gate, []).append(sink)

# The simulated clock of every flip-flop must be that of its traced source
mismatched = []
for sink, gate in SINK_GATE.items():
    if "/" in sink or kind_of(CELL[sink]) != "flop":
        continue
    source = f"{gate}.GCLK" if gate else SINK_ROOT[sink]
    if source not in ACTIVITY:
        continue
    expected_rate = ACTIVITY[source][0]
    if abs(activity_of(f"{sink}.CLK")[0] - expected_rate) > 0.01 * max(expected_rate, 1.0):
        mismatched.append(f"{sink} (traced to {source})")
if mismatched:
    fail(f"{len(mismatched)} flip-flops toggle unlike their traced clock, first {mismatched[0]}")
NESTED = sorted(sink for sink, gate in SINK_GATE.items()
                if gate and "/" not in sink and kind_of(CELL[sink]) == "gate")


# ============================================================================
# Classification
# ============================================================================
KINDS = [
    ("tree", "Clock tree buffers and inverters"),
    ("mux", "Clock root muxes"),
    ("gate", "Clock gates"),
    ("gated", "Flip-flops behind clock gates"),
    ("ungated", "Ungated flip-flops"),
    ("logic", "Logic"),
    ("other", "Other (fill, tap, decap, diode)"),
    ("macro", "Macros, Liberty"),
]
MACRO_CELLS = {}
for liberty_file in liberty_files:
    with open(liberty_file) as liberty:
        for name in re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", liberty.read(), re.M):
            MACRO_CELLS[name] = liberty_file

CLASS = {}
unclassified = []
for instance, (cell, *_) in POWER.items():
    short = base(cell)
    if cell in MACRO_CELLS:
        CLASS[instance] = "macro"
    elif short is None:
        unclassified.append(f"{instance} ({cell})")
    elif PHYSICAL.match(short):
        CLASS[instance] = "other"
    elif GATE.match(short):
        CLASS[instance] = "gate"
    elif FLOP.match(short):
        if instance not in SINK_GATE:
            unclassified.append(f"{instance} ({cell}, clock not traced in the netlist)")
            continue
        CLASS[instance] = "gated" if SINK_GATE[instance] else "ungated"
    elif instance in CLOCK_CELLS:
        CLASS[instance] = "mux" if MUX.match(short) else "tree"
    elif instance not in CELL:
        unclassified.append(f"{instance} ({cell}, not in the netlist)")
    else:
        CLASS[instance] = "logic"
if unclassified:
    fail(f"{len(unclassified)} unclassified instances, first {unclassified[0]}")
missing = sorted(set(CELL) - set(POWER))
if missing:
    fail(f"{len(missing)} netlist instances have no power, first {missing[0]}")

TOTALS = {}
for instance, kind in CLASS.items():
    row = TOTALS.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0])
    row[0] += 1
    for index, value in enumerate(POWER[instance][1:], 1):
        row[index] += value

macro_count = {}
for instance, kind in CLASS.items():
    if kind == "macro":
        cell = POWER[instance][0]
        macro_count[cell] = macro_count.get(cell, 0) + 1
assumed_w = {}
for cell, count in macro_count.items():
    if cell not in macro_mw:
        fail(f"{limits_file} gives no macro_mw for {cell}")
    assumed_w[cell] = macro_mw[cell] * 1e-3
assumed_total_w = sum(assumed_w[cell] * count for cell, count in macro_count.items())

counted_w = sum(row[4] for row in TOTALS.values()) + assumed_total_w
if abs(counted_w * 1e3 - signoff_mw) > SUM_TOLERANCE * signoff_mw:
    fail(f"kinds sum to {counted_w * 1e3:.3f} mW, sign-off reports {signoff_mw:.3f} mW")
macro_counted_mw = (TOTALS.get("macro", [0] * 5)[4] + assumed_total_w) * 1e3
if abs(macro_counted_mw - signoff_macro_mw) > SUM_TOLERANCE * signoff_macro_mw:
    fail(f"macros sum to {macro_counted_mw:.3f} mW, sign-off reports {signoff_macro_mw:.3f} mW")


# ============================================================================
# Macro ports
# ============================================================================
def liberty_units(text):
    scale = {"1mW": 1e-3, "1uW": 1e-6, "1nW": 1e-9, "1pW": 1e-12, "1W": 1.0,
             "1ns": 1e-9, "1ps": 1e-12, "1us": 1e-6}
    power = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
    time = re.search(r'time_unit\s*:\s*"?(\w+)"?', text)
    if not power or not time or power[1] not in scale or time[1] not in scale:
        fail("Liberty power or time unit not understood")
    return scale[power[1]] * scale[time[1]]


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    fail("unbalanced Liberty group")


def clock_energy(liberty_file, cell, pin):
    with open(liberty_file) as liberty:
        text = liberty.read()
    energy_unit = liberty_units(text)
    cell_start = re.search(rf"cell\s*\(\s*\"?{cell}\"?\s*\)", text)
    cell_text = group_body(text, cell_start.start())
    pin_start = re.search(rf"\bpin\s*\(\s*\"?{pin}\"?\s*\)", cell_text)
    if not pin_start:
        fail(f"{liberty_file}: no pin {pin} in {cell}")
    pin_text = group_body(cell_text, pin_start.start())
    tables = []
    for power_start in re.finditer(r"internal_power\s*\(\s*\)", pin_text):
        body = group_body(pin_text, power_start.start())
        when = re.search(r'when\s*:\s*"([^"]*)"', body)
        rise = re.search(r"rise_power\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", body)
        fall = re.search(r"fall_power\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", body)
        if not rise or not fall:
            fail(f"{liberty_file}: {cell}/{pin} internal power is not scalar")
        energy = (float(rise[1]) + float(fall[1])) / 2 * energy_unit
        tables.append((when[1] if when else None, energy))
    if not tables:
        fail(f"{liberty_file}: {cell}/{pin} has no internal power")
    return tables


def when_probability(instance, when):
    if when is None:
        return 1.0
    if re.search(r"[|()^+]", when):
        fail(f"when condition '{when}' is more than a product of pins")
    probability = 1.0
    for literal in re.split(r"[&*\s]+", when.strip()):
        pin = literal.lstrip("!")
        high = activity_of(f"{instance}.{pin}")[1]
        probability *= (1.0 - high) if literal.startswith("!") else high
    return probability


MACRO_PORTS = []
MACRO_ROWS = []
for instance in sorted(name for name, kind in CLASS.items() if kind == "macro"):
    cell, internal_w, switching_w, leakage_w, total_w = POWER[instance]
    port_w = []
    for port in (0, 1):
        clock_pin = f"clk{port}"
        rate = activity_of(f"{instance}.{clock_pin}")[0]
        power_w = sum(when_probability(instance, when) * energy * rate
                      for when, energy in clock_energy(MACRO_CELLS[cell], cell, clock_pin))
        select_active = 1.0 - activity_of(f"{instance}.csb{port}")[1]
        write = 1.0 - activity_of(f"{instance}.web0")[1] if port == 0 else None
        port_w.append(power_w)
        MACRO_PORTS.append((instance, port, clock_pin, power_w, select_active, write))
    if abs(sum(port_w) - internal_w) > PORT_TOLERANCE * internal_w:
        fail(f"{instance}: clock pins give {sum(port_w) * 1e3:.4f} mW, "
             f"instances.tsv {internal_w * 1e3:.4f} mW internal")
    MACRO_ROWS.append((instance, cell, port_w[0], port_w[1], switching_w + leakage_w,
                       total_w, assumed_w[cell]))


# ============================================================================
# Flip-flop groups
# ============================================================================
def flop_sum(flops):
    return sum(POWER[flop][4] for flop in flops)


GATE_ROWS = []
for gate in sorted(name for name, kind in CLASS.items() if kind == "gate"):
    flops = GATED.get(gate, [])
    enable = activity_of(f"{gate}.GATE")[1]
    clock_rate = activity_of(f"{gate}.CLK")[0]
    pulses = activity_of(f"{gate}.GCLK")[0] / clock_rate if clock_rate else 0.0
    GATE_ROWS.append((gate, base(POWER[gate][0]), len(flops), enable, pulses,
                      POWER[gate][4], flop_sum(flops)))
GATE_ROWS.sort(key=lambda row: -row[6])


def bank_of(flop):
    name = re.sub(r"\$_[A-Za-z0-9_]*$", "", flop)
    hierarchy, _, register = name.rpartition(".")
    register = re.sub(r"\[[^]]*\]", "", register)
    register = re.sub(r"_reg$", "", register)
    return f"{hierarchy}.{register}" if hierarchy else register


def domain_of(root):
    return root if root in PORT_INPUTS else f"net {root}"


BANKS = {}
for flop, kind in CLASS.items():
    if kind != "ungated":
        continue
    clock_rate = activity_of(f"{flop}.CLK")[0]
    q_rate = activity_of(f"{flop}.Q")[0] if f"{flop}.Q" in ACTIVITY else activity_of(f"{flop}.Q_N")[0]
    share = q_rate / (clock_rate / 2) if clock_rate else 0.0
    bank = BANKS.setdefault(bank_of(flop), {"flops": [], "shares": [], "roots": set()})
    bank["flops"].append(flop)
    bank["shares"].append(share)
    bank["roots"].add(domain_of(SINK_ROOT[flop]))
BANK_ROWS = []
for name, bank in BANKS.items():
    BANK_ROWS.append((name, " ".join(sorted(bank["roots"])), len(bank["flops"]),
                      flop_sum(bank["flops"]), sum(bank["shares"]) / len(bank["shares"])))
BANK_ROWS.sort(key=lambda row: -row[3])
FLAGGED = [row for row in BANK_ROWS if row[3] > FLAG_POWER_W and row[4] < FLAG_SHARE]


# ============================================================================
# Clock tree cells and wire
# ============================================================================
TREE_ROWS = {}
for instance, kind in CLASS.items():
    if kind in ("tree", "mux"):
        row = TREE_ROWS.setdefault(base(POWER[instance][0]), [0, 0.0])
        row[0] += 1
        row[1] += POWER[instance][4]

wire_dbu = 0
units = 1000
def_clock_nets = 0
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
with open(def_file) as layout:
    in_nets = False
    counted = False
    for line in layout:
        if not in_nets:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                units = int(match[1])
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            net = stripped.split()[1].replace("\\", "")
            counted = net in CLOCK_NETS
            def_clock_nets += counted
        if not counted:
            continue
        for statement in re.split(r"\b(?:ROUTED|NEW)\b", stripped)[1:]:
            previous = None
            for x_text, y_text in point.findall(statement):
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
                if previous:
                    wire_dbu += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
if def_clock_nets == 0:
    fail(f"no clock net of the netlist found in {def_file}")


# ============================================================================
# Tables
# ============================================================================
def table(headers, rows, right=None):
    right = right if right is not None else [False] + [True] * (len(headers) - 1)
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells))
              for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = [value.rjust(width) if align else value.ljust(width)
                 for value, width, align in zip(row, widths, right)]
        return "  ".join(parts).rstrip()

    return [rule, line(headers), rule, *(line(row) for row in cells), rule, ""]


def mw(value, places=3):
    return f"{value * 1e3:.{places}f}"


def uw(value):
    return f"{value * 1e6:.1f}"


def percent(value, places=1):
    return f"{value * 100:.{places}f}"


def section(number, title):
    heading = f"{number} {title}"
    return [heading, "=" * len(heading), ""]


run_name = args.run or folder
title = args.title or f"Power of {design} on the workload"
out = [
    f".. Generated by scripts/power/power_record.py from {run_name}.",
    "",
    "=" * len(title),
    title,
    "=" * len(title),
    "",
]

# Power by kind
out += section(1, "Power by kind")
out += [
    f"Every instance of the final netlist is counted in one kind below, with its",
    f"power on the workload at {corner}. The kinds add up to the sign-off figure",
    f"of {signoff_mw:.3f} mW.",
    "",
]
rows = []
for key, label in KINDS:
    count, internal, switching, leakage, total = TOTALS.get(key, [0, 0.0, 0.0, 0.0, 0.0])
    if key == "mux" and count == 0:
        continue
    rows.append((label, count, mw(internal), mw(switching), mw(leakage), mw(total),
                 percent(total * 1e3 / signoff_mw)))
    if key == "ungated":
        flops = [TOTALS.get(part, [0] * 5) for part in ("gated", "ungated")]
        rows.append(("Flip-flops, all (not added again)", flops[0][0] + flops[1][0],
                     mw(flops[0][1] + flops[1][1]), mw(flops[0][2] + flops[1][2]),
                     mw(flops[0][3] + flops[1][3]), mw(flops[0][4] + flops[1][4]),
                     percent((flops[0][4] + flops[1][4]) * 1e3 / signoff_mw)))
assumed_count = {}
for cell, count in macro_count.items():
    assumed_count[macro_mw[cell]] = assumed_count.get(macro_mw[cell], 0) + count
assumed_label = ", ".join(f"{count} x {value:g} mW" for value, count in sorted(assumed_count.items()))
rows.append((f"Macros, assumed ({assumed_label})", sum(macro_count.values()), "", "", "",
             mw(assumed_total_w), percent(assumed_total_w * 1e3 / signoff_mw)))
rows.append(("Total", len(CLASS), "", "", "", mw(counted_w), percent(counted_w * 1e3 / signoff_mw)))
rows.append(("Sign-off figure", "", "", "", "", f"{signoff_mw:.3f}", ""))
out += table(["Kind", "Instances", "Internal mW", "Switching mW", "Leakage mW", "Total mW",
              "Share %"], rows)

groups = [
    ("Clock", "clock_power_mw", ("tree", "mux", "gate")),
    ("Sequential", "sequential_power_mw", ("gated", "ungated")),
    ("Combinational", "combinational_power_mw", ("logic", "other")),
    ("Macro", "macro_power_mw", ("macro",)),
]
out += [
    "The same kinds, gathered into the groups of the sign-off power report, give",
    "the figures below (the assumed macro power is in the macro group).",
    "",
]
rows = []
for label, key, kinds in groups:
    total = sum(TOTALS.get(kind, [0] * 5)[4] for kind in kinds)
    if key == "macro_power_mw":
        total += assumed_total_w
    reported = f"{float(figures[key]):.3f}" if key in figures else "not reported"
    rows.append((label, mw(total), reported))
out += table(["Group", "Kinds mW", "Sign-off mW"], rows)

# Macro ports
out += section(2, "Macros")
out += [
    "The Liberty of the macros charges the same energy on every edge of clk0 and",
    "clk1 whether the port is selected or not, so each port's internal power",
    "follows its clock and not the share of cycles with its chip select asserted.",
    "",
]
rows = [(instance, port, clock_pin, mw(power_w), percent(select),
         percent(write) if write is not None else "")
        for instance, port, clock_pin, power_w, select, write in MACRO_PORTS]
out += table(["Instance", "Port", "Clock pin", "Internal mW", "Selected %", "Written %"], rows)
out += [
    "Each macro's power as counted in the total is its Liberty power and the",
    "assumed power of the sign-off configuration, as below.",
    "",
]
rows = []
for instance, cell, port0_w, port1_w, other_w, total_w, assumed in MACRO_ROWS:
    rows.append((instance, cell, mw(port0_w), mw(port1_w), mw(other_w), mw(total_w),
                 mw(assumed), mw(total_w + assumed)))
rows.append(("Total", "", mw(sum(row[2] for row in MACRO_ROWS)),
             mw(sum(row[3] for row in MACRO_ROWS)), mw(sum(row[4] for row in MACRO_ROWS)),
             mw(sum(row[5] for row in MACRO_ROWS)), mw(sum(row[6] for row in MACRO_ROWS)),
             mw(sum(row[5] + row[6] for row in MACRO_ROWS))))
out += table(["Instance", "Cell", "Port 0 mW", "Port 1 mW", "Switching and leakage mW",
              "Liberty mW", "Assumed mW", "Counted mW"], rows,
             [False, False, True, True, True, True, True, True])

# Clock gates
out += section(3, "Clock gates")
out += [
    "Each clock gate is listed with the flip-flops on its gated clock, reached",
    "through the clock tree in the netlist. The enable is the time that GATE is",
    "high, and the pulses are the GCLK transitions over those of CLK.",
    "",
]
rows = [(gate, cell, flops, percent(enable, 2), percent(pulses, 2), uw(gate_w), uw(flops_w))
        for gate, cell, flops, enable, pulses, gate_w, flops_w in GATE_ROWS]
rows.append(("Total", "", sum(row[2] for row in GATE_ROWS), "", "",
             uw(sum(row[5] for row in GATE_ROWS)), uw(sum(row[6] for row in GATE_ROWS))))
out += table(["Clock gate", "Cell", "Flip-flops", "Enable %", "Pulses %", "Gate uW",
              "Flip-flops uW"], rows, [False, False, True, True, True, True, True])
if NESTED:
    out += [f"The gates {', '.join(NESTED)} are themselves clocked by another gate.", ""]

# Ungated flip-flops
out += section(4, "Ungated flip-flops")
out += [
    "Flip-flops with no clock gate between them and the clock root are grouped by",
    "register below. The Q change is the mean over the bank of Q transitions per",
    "clock cycle.",
    "",
]
listed = [row for row in BANK_ROWS if row[3] >= BANK_FLOOR_W]
rest = [row for row in BANK_ROWS if row[3] < BANK_FLOOR_W]
rows = [(name, clock, count, uw(power_w), percent(share, 2))
        for name, clock, count, power_w, share in listed]
if rest:
    rows.append((f"Other {len(rest)} registers, each under {BANK_FLOOR_W * 1e6:g} uW", "",
                 sum(row[2] for row in rest), uw(sum(row[3] for row in rest)), ""))
rows.append(("Total", "", sum(row[2] for row in BANK_ROWS), uw(sum(row[3] for row in BANK_ROWS)), ""))
out += table(["Register", "Clock root", "Flip-flops", "Power uW", "Q change %"], rows,
             [False, False, True, True, True])

# Clock tree
out += section(5, "Clock tree")
out += [
    "The buffers, inverters and muxes on the clock nets are counted by cell below.",
    f"The {def_clock_nets} clock nets, from the clock roots to the clock pins, hold",
    f"{wire_dbu / units / 1000:.1f} mm of routed wire in the final DEF.",
    "",
]
rows = [(cell, count, mw(power_w)) for cell, (count, power_w) in
        sorted(TREE_ROWS.items(), key=lambda item: -item[1][1])]
rows.append(("Total", sum(row[0] for row in TREE_ROWS.values()),
             mw(sum(row[1] for row in TREE_ROWS.values()))))
out += table(["Cell", "Instances", "Power mW"], rows)

with open(args.output, "w") as output:
    output.write("\n".join(out).rstrip("\n") + "\n")

# Summary
print(f"power_record: {len(CLASS)} instances, {counted_w * 1e3:.3f} mW against "
      f"sign-off {signoff_mw:.3f} mW, {len(GATE_ROWS)} gates, {len(BANK_ROWS)} ungated banks")
for name, clock, count, power_w, share in FLAGGED:
    print(f"power_record: ungated bank {name} ({clock}) {count} flip-flops "
          f"{power_w * 1e3:.3f} mW, Q change {share * 100:.2f}%")
print("power_record: PASS")
