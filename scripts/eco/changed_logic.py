#!/usr/bin/env python3
# ============================================================================
# changed_logic.py  Changed register cones between two netlists
# ============================================================================
"""Usage: changed_logic.py LIBERTY RELEASED.v PATCHED.v OUT.txt

Both netlists are flat gate netlists of the same design with the same
register names. Every register, clock gate and macro input pin and every
output port is an end point; register, macro and input port outputs are the
leaves. An end point whose cone is built alike in both netlists is equal.
The others are compared in one miter: functional reduction proves most of
them equal, and SAT decides each one left, from its own cone. OUT.txt lists
the changed end points and the fan-in cone of each from the patched netlist,
in lines that flow/eco1.tcl reads:

    endpoint INSTANCE PIN NET
    cell NAME MASTER {PIN NET ...}
    leaf NET port NAME | NET pin INSTANCE PIN | NET const 0|1

An undecided end point stops the script. The cones are cut at registers,
macros and ports, so the patched layout is proved equal to the patched RTL
afterwards as well.
"""

import hashlib
import os
import subprocess
import re
import sys

MASK = 1


# ---------------------------------------------------------------- liberty
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find("{", index)
            close = text.find("}", index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        body = text[start:index]
        sequential = bool(re.search(r'\n\s*(ff|latch|statetable)\s*\(', body))
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
            function = re.search(r'function\s*:\s*"([^"]*)"', chunk.split("pin (")[0].split("pin(")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else "",
                                  function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text):
    if text.strip() in ("0", "1"):
        return [], compile("MASK" if text.strip() == "1" else "0", text, "eval")
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    if not re.fullmatch(r"[\w\s~&|^()]+", expression):
        raise ValueError("unreadable function " + text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, text, "eval")


# ---------------------------------------------------------------- netlist
def normalize(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in text[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += char
        parts.append(current)
        return [normalize(part) for part in parts]
    return [normalize(text)]


def constant_bits(text):
    match = re.fullmatch(r"(\d+)'[bB]([01]+)", text)
    if match:
        return list(match.group(2).rjust(int(match.group(1)), "0"))
    return None


def read_netlist(path, library):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index("module"):text.index("endmodule")]
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = normalize(name)
            if width:
                high, low = [int(v) for v in re.findall(r"\d+", width)]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    wires = {}
    for width, name in re.findall(r"\bwire\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        if width:
            high, low = [int(v) for v in re.findall(r"\d+", width)]
            wires[normalize(name)] = (high, low)
    instances = {}
    pattern = re.compile(r"\n\s*([\w]+)\s+(\\\S+\s|[\w$.\[\]]+)\s*\((.*?)\);", re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.group(1), normalize(match.group(2)), match.group(3)
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        if master not in library and master.startswith("sky130_sram"):
            library[master] = {"sequential": True, "pins": {}}
        if master not in library:
            raise ValueError(f"{path}: {name} is of unknown cell {master}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            if net.strip() == "":
                continue
            bits = split_connection(net)
            expanded = []
            for bit in bits:
                constant = constant_bits(bit)
                if constant is not None:
                    expanded += ["1'b" + value for value in constant]
                elif bit in wires and "[" not in bit:
                    high, low = wires[bit]
                    step = -1 if high >= low else 1
                    expanded += [f"{bit}[{index}]" for index in range(high, low + step, step)]
                elif bit in ports or "[" in bit or True:
                    expanded.append(bit)
            if len(expanded) == 1:
                pins[pin] = expanded[0]
            else:
                width = len(expanded)
                for offset, bit in enumerate(expanded):
                    pins[f"{pin}[{width - 1 - offset}]"] = bit
        instances[name] = (master, pins)
    if re.search(r"\bassign\b", body):
        raise ValueError(f"{path}: assign statements are not read")
    return ports, instances


# ---------------------------------------------------------------- model
class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.ports, self.instances = read_netlist(path, library)
        self.driver = {}
        self.leaves = {}
        self.endpoints = {}
        self.functions = {}
        for name, (master, pins) in self.instances.items():
            cell = library[master]
            macro = not cell["pins"] or master.startswith("sky130_sram")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction, function = cell["pins"].get(base, ("", None))
                if macro:
                    direction = "output" if base.startswith("dout") else "input"
                if direction == "output":
                    if cell["sequential"] or macro or function is None:
                        self.leaves[net] = ("pin", name, pin)
                    else:
                        if master not in self.functions:
                            self.functions[master] = {}
                        if base not in self.functions[master]:
                            self.functions[master][base] = compile_function(function)
                        self.driver[net] = (name, pin)
                elif direction == "input" and (cell["sequential"] or macro):
                    self.endpoints[(name, pin)] = net
        for port, kind in self.ports.items():
            if kind == "input":
                self.leaves[port] = ("port", port)
            else:
                self.endpoints[("port", port)] = port

    def cone(self, net, cells):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in self.leaves or current.startswith("1'b"):
                continue
            seen.add(current)
            name, _ = self.driver[current]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.instances[name]
            for input_name in self.functions[master]:
                names, _ = self.functions[master][input_name]
                stack.extend(pins[input] for input in names)
        return cells


def cone_hashes(netlist):
    memo = {}
    for net in netlist.endpoints.values():
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                memo[current] = current
                stack.pop()
                continue
            if current in netlist.leaves:
                memo[current] = repr(netlist.leaves[current])
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.instances[name]
            names, _ = netlist.functions[master][pin]
            missing = [pins[input] for input in names if pins[input] not in memo]
            if missing:
                stack.extend(missing)
                continue
            text = master + "/" + pin + "(" + ",".join(memo[pins[input]] for input in names) + ")"
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
    return {endpoint: memo[net] for endpoint, net in netlist.endpoints.items()}


# ---------------------------------------------------------------- proof
def cover(names, code):
    rows = []
    for index in range(1 << len(names)):
        scope = {name: MASK if (index >> position) & 1 else 0 for position, name in enumerate(names)}
        if eval(code, {"MASK": MASK}, scope) & 1:
            rows.append("".join("1" if (index >> position) & 1 else "0" for position in range(len(names))))
    return rows


def write_miter(path, released, patched, endpoints, leaf_names):
    lines = [".model miter"]
    lines.append(".inputs " + " ".join(leaf_names[leaf] for leaf in sorted(leaf_names)))
    lines.append(".outputs " + " ".join(f"e{index}" for index in range(len(endpoints))))
    lines.append(".names c0")
    lines.append(".names c1")
    lines.append("1")
    for prefix, netlist in (("a", released), ("b", patched)):
        net_names = {"1'b0": "c0", "1'b1": "c1"}
        for net, leaf in netlist.leaves.items():
            net_names[net] = leaf_names[leaf]

        def name_of(net):
            if net not in net_names:
                net_names[net] = f"{prefix}{len(net_names)}"
            return net_names[net]

        cells = set()
        for endpoint in endpoints:
            netlist.cone(netlist.endpoints[endpoint], cells)
        for cell in sorted(cells):
            master, pins = netlist.instances[cell]
            for output, (names, code) in netlist.functions[master].items():
                if output not in pins:
                    continue
                rows = cover(names, code)
                lines.append(".names " + " ".join(name_of(pins[input]) for input in names) + " " + name_of(pins[output]))
                lines.extend(f"{row} 1" if names else "1" for row in rows)
        for index, endpoint in enumerate(endpoints):
            lines.append(f".names {name_of(netlist.endpoints[endpoint])} {prefix}_e{index}")
            lines.append("1 1")
    for index in range(len(endpoints)):
        lines.append(f".names a_e{index} b_e{index} e{index}")
        lines.append("10 1")
        lines.append("01 1")
    lines.append(".end")
    open(path, "w").write("\n".join(lines) + "\n")


def aiger_outputs(path):
    data = open(path, "rb").read()
    header, rest = data.split(b"\n", 1)
    fields = header.split()
    latches, outputs = int(fields[3]), int(fields[4])
    lines = rest.split(b"\n", latches + outputs)
    return [int(line.split()[0]) for line in lines[latches:latches + outputs]]


def run_abc(script, log):
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"), timeout=3600)
    with open(log, "a") as out:
        out.write(f"# {script}\n{result.stdout}{result.stderr}\n")
    if result.returncode != 0:
        sys.exit(f"the logic optimizer failed on: {script}")
    return result.stdout


# ---------------------------------------------------------------- main
def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    library = read_liberty(sys.argv[1])
    released = Netlist(sys.argv[2], library)
    patched = Netlist(sys.argv[3], library)

    # The patch may add registers, never remove one
    only_released = sorted(set(released.endpoints) - set(patched.endpoints))
    added = sorted(set(patched.endpoints) - set(released.endpoints))
    if only_released:
        sys.exit(f"{len(only_released)} end points only in the released netlist, e.g. {only_released[:3]}")
    leaves_released = set(released.leaves.values())
    leaves_patched = set(patched.leaves.values())
    if not leaves_released <= leaves_patched:
        sys.exit(f"leaves only in the released netlist: {sorted(leaves_released - leaves_patched)[:5]}")

    # Cones that are built alike are equal; the others go to the proof
    before = cone_hashes(released)
    after = cone_hashes(patched)
    suspects = sorted(endpoint for endpoint in before if before[endpoint] != after[endpoint])
    print(f"{len(before)} end points, {len(before) - len(suspects)} with cones built alike, "
          f"{len(suspects)} to prove, {len(added)} new")

    stem = os.path.splitext(sys.argv[4])[0]
    log = stem + ".abc.log"
    open(log, "w").close()
    leaf_names = {leaf: f"l{index}" for index, leaf in enumerate(sorted(leaves_patched))}
    write_miter(stem + ".miter.blif", released, patched, suspects, leaf_names)
    run_abc(f"read_blif {stem}.miter.blif; strash; fraig -C 100000; write_aiger {stem}.fraig.aig", log)
    literals = aiger_outputs(stem + ".fraig.aig")
    if len(literals) != len(suspects):
        sys.exit(f"the reduced miter has {len(literals)} outputs, {len(suspects)} expected")
    open_points = [index for index, literal in enumerate(literals) if literal != 0]
    print(f"{len(suspects) - len(open_points)} proved equal by functional reduction, "
          f"{len(open_points)} left")

    # Each output left is decided by SAT on its own cone
    changed = set()
    undecided = []
    for index in open_points:
        text = run_abc(f"read_aiger {stem}.fraig.aig; cone -O {index}; sat -C 1000000", log)
        if "SATISFIABLE" in text and "UNSATISFIABLE" not in text:
            changed.add(suspects[index])
        elif "UNSATISFIABLE" not in text:
            undecided.append(suspects[index])
    if undecided:
        sys.exit(f"{len(undecided)} end points undecided, e.g. {undecided[:3]}")

    equal = len(before) - len(changed)
    print(f"{equal} end points equal, {len(changed)} changed, {len(added)} new, 0 undecided")
    changed |= set(added)
    cells = set()
    for endpoint in changed:
        patched.cone(patched.endpoints[endpoint], cells)

    nets = set()
    with open(sys.argv[4], "w") as out:
        out.write("# Generated by scripts/eco/changed_logic.py from\n")
        out.write(f"# {sys.argv[2]} (released) and {sys.argv[3]} (patched)\n")
        out.write(f"# {len(changed)} end points changed, {len(cells)} cells in their cones\n")
        for endpoint in sorted(changed):
            instance, pin = endpoint
            if instance == "port":
                sys.exit(f"output port {pin} changed: not handled")
            kind = "new" if endpoint in added else "endpoint"
            out.write(f"{kind} {{{instance}}} {pin} {{{patched.endpoints[endpoint]}}}\n")
        for name in sorted(cells):
            master, pins = patched.instances[name]
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"cell {{{name}}} {master} {{{pairs}}}\n")
            nets.update(pins.values())
        for endpoint in changed:
            nets.add(patched.endpoints[endpoint])
        for net in sorted(nets):
            if net.startswith("1'b"):
                out.write(f"leaf {{{net}}} const {net[-1]}\n")
            elif net in patched.leaves:
                leaf = patched.leaves[net]
                out.write(f"leaf {{{net}}} {leaf[0]} " + " ".join(f"{{{part}}}" for part in leaf[1:]) + "\n")
    print(f"{len(changed)} end points changed, {len(cells)} cells in their cones: {sys.argv[4]}")
    for endpoint in sorted(changed):
        print(f"{'new' if endpoint in added else 'changed'} {endpoint[0]}/{endpoint[1]}")


if __name__ == "__main__":
    main()
