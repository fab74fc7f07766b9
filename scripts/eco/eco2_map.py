#!/usr/bin/env python3
# ============================================================================
# eco2_map.py  Map ECO 2's patch onto release 3.1's spare cells
# ============================================================================
"""Usage: eco2_map.py PATCH.txt RELEASED.def OUT_DIR

Reads the patch (eco/eco2_patch.txt) and the released layout, places every
gate of the patch on a free spare cell of its kind in the group that is
nearest its pins, adds a repeater of the driving group wherever a net is
longer than its driver reaches, and writes into OUT_DIR:

    edits.tcl       the connections to cut and make, for flow/eco2.tcl
    spares.txt      the used and freed cells, for the spare and unloaded checks
    mapping.rpt     the change cell by cell, with distances and the gate count
"""

import collections
import os
import re
import sys

# Longest wire of each kind at 0.5 ns slew at ss, from the reach table of the
# specification's spare section (um); repeaters leave 10% of it unused
SPARE_REACH = {"buf_2": 316, "buf_4": 595, "inv_2": 340, "inv_4": 622, "nand2_2": 288,
               "nor2_2": 102, "and2_2": 295, "or2_2": 301, "xor2_2": 85, "nor2b_2": 100,
               "mux2_2": 292, "sdfrtp_1": 160}
USE_OF_REACH = 0.9

# The reach R of the specification's spare section: a group serves the
# cells within it
GROUP_REACH = 250

# Existing drivers: the same table by drive strength, where it has no entry.
# A nor, nor2b or xor of drive 2 reaches no more than 102 um.
DRIVE_REACH = {1: 130, 2: 290, 4: 595, 6: 850, 8: 1100, 12: 1500, 16: 2000}
WEAK_KINDS = ("nor", "xor", "xnor")

# Spare cells of a group by role
SPARE_KINDS = {
    "and2": ["and2"], "or2": ["or2"], "nor2": ["nor2"], "nor2b": ["nor2b"], "nand2": ["nand2"],
    "mux2": ["mux2"], "inv": ["inv_a", "inv_b"], "inv4": ["inv_c"], "buf2": ["buf_a", "buf_b"],
    "buf4": ["buf_c", "buf_d"], "flop": ["flop"],
}
PINS = {
    "and2": (["A", "B"], "X"), "or2": (["A", "B"], "X"), "nor2": (["A", "B"], "Y"),
    "nor2b": (["A", "B_N"], "Y"), "nand2": (["A", "B"], "Y"), "mux2": (["S", "A0", "A1"], "X"),
    "inv": (["A"], "Y"), "inv4": (["A"], "Y"), "buf2": (["A"], "X"), "buf4": (["A"], "X"),
}


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------- layout
def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section == "components" and line.lstrip().startswith("- "):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match:
                    components[plain(match.group(1))] = (match.group(2), int(match.group(3)) / 1000.0,
                                                         int(match.group(4)) / 1000.0)
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    current = plain(line.split()[1])
                    nets[current] = []
                if current is not None and "+" not in line.split("(")[0][:3]:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        if not inst.lstrip("-").isdigit():
                            nets[current].append((plain(inst), pin))
                if line.rstrip().endswith(";"):
                    current = None
    return components, nets


def drive_reach(master):
    match = re.match(r"sky130_fd_sc_hd__(\w+?)_(\d+)$", master)
    if not match:
        return 130
    kind, drive = match.group(1), int(match.group(2))
    key = f"{kind}_{drive}"
    if key in SPARE_REACH:
        return SPARE_REACH[key]
    if kind.startswith(WEAK_KINDS):
        return min(102, DRIVE_REACH.get(drive, 130))
    return DRIVE_REACH.get(drive, 130)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ---------------------------------------------------------------- patch
def read_patch(path):
    taps, gates, drives, flops = {}, [], [], {}
    pinned.clear()
    for raw in open(path):
        line = raw.split("#")[0].split()
        if not line:
            continue
        if line[0] == "tap":
            taps[line[1]] = line[2]
        elif line[0] == "gate":
            inputs = [word for word in line[3:] if not word.startswith("@")]
            groups = [int(word[2:]) for word in line[3:] if word.startswith("@g")]
            gates.append((line[1], line[2], inputs))
            if groups:
                pinned[line[1]] = groups[0]
        elif line[0] == "drive":
            drives.append((line[1], line[2]))
        elif line[0] == "flop":
            flops[line[1]] = dict(item.split("=") for item in line[2:] if "=" in item)
            groups = [int(word[2:]) for word in line[2:] if word.startswith("@g")]
            if groups:
                pinned[line[1]] = groups[0]
        else:
            sys.exit(f"{path}: unread line: {raw.strip()}")
    return taps, gates, drives, flops


# Gates that the patch places in a named group (@gNN)
pinned = {}


# ---------------------------------------------------------------- mapping
def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    patch_path, def_path, out_dir = sys.argv[1:]
    taps, gates, drives, flops = read_patch(patch_path)
    components, nets = read_def(def_path)
    os.makedirs(out_dir, exist_ok=True)

    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def place(inst):
        if inst not in components:
            sys.exit(f"{inst} is not in {def_path}")
        return components[inst][1:]

    for name, net in taps.items():
        if net not in nets:
            sys.exit(f"tap {name}: net {net} is not in the layout")

    # Free spare cells, by group and role
    groups = collections.defaultdict(dict)
    for inst in components:
        match = re.match(r"spare_g(\d+)_(\w+)$", inst)
        if match:
            groups[int(match.group(1))][match.group(2)] = inst
    centre = {}
    for group, cells in groups.items():
        points = [place(inst) for inst in cells.values()]
        centre[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    free = {group: dict(cells) for group, cells in groups.items()}

    # Loads of every new signal: gate inputs, moved pins and the flag's D
    loads = collections.defaultdict(list)
    for name, kind, inputs in gates:
        for index, signal in enumerate(inputs):
            loads[signal].append(("gate", name, index))
    for pin, signal in drives:
        inst, pin_name = pin.rsplit("/", 1)
        if (plain(inst), pin_name) not in pin_net:
            sys.exit(f"drive {pin}: no such pin on a net")
        loads[signal].append(("pin", plain(inst), pin_name))
    for name, spec in flops.items():
        loads[spec["D"]].append(("flop", name, "D"))

    signals = {name for name, _, _ in gates} | set(flops)
    for signal in loads:
        if signal not in signals and signal not in taps and signal not in ("LO", "HI"):
            sys.exit(f"signal {signal} has no driver in the patch")

    # Each gate and the flag go to the nearest group with a free cell of
    # their kind; the places of gates not yet mapped are taken from the
    # previous pass
    cell_of = {}

    def spot(signal):
        if signal in cell_of:
            return place(cell_of[signal][0])
        return None

    def pin_spots(name, inputs):
        points = []
        for signal in inputs:
            if signal in taps:
                points.append(min((place(i) for i, _ in nets[taps[signal]] if i in components),
                                  key=lambda p: 0))
            elif spot(signal):
                points.append(spot(signal))
        for load in loads[name]:
            if load[0] == "pin":
                points.append(place(load[1]))
            elif spot(load[1]):
                points.append(spot(load[1]))
        return points

    def nearest_tap_pin(signal, point):
        return min((place(i) for i, _ in nets[taps[signal]] if i in components),
                   key=lambda p: distance(p, point))

    order = [(name, "flop", [spec["D"]]) for name, spec in flops.items()] + gates
    for sweep in range(4):
        free = {group: dict(cells) for group, cells in groups.items()}
        previous = dict(cell_of)
        cell_of.clear()
        waiting = list(order)
        while waiting:
            progress = False
            for item in list(waiting):
                name, kind, inputs = item
                known = {**previous, **cell_of}
                here = place(known[name][0]) if name in known else None
                points = []
                for signal in inputs:
                    if signal in taps:
                        points.append(nearest_tap_pin(signal, here) if here else
                                      place(nets[taps[signal]][0][0]))
                    elif signal in known:
                        points.append(place(known[signal][0]))
                for load in loads[name]:
                    if load[0] == "pin":
                        points.append(place(load[1]))
                    elif load[1] in known:
                        points.append(place(known[load[1]][0]))
                if not points:
                    continue
                best = None
                for group in sorted(free):
                    if name in pinned and group != pinned[name]:
                        continue
                    roles = [role for role in SPARE_KINDS[kind] if role in free[group]]
                    if not roles:
                        continue
                    cost = max(distance(centre[group], p) for p in points)
                    if best is None or cost < best[0]:
                        best = (cost, group, roles[0])
                if best is None:
                    sys.exit(f"no free spare of kind {kind} for {name}")
                _, group, role = best
                cell_of[name] = (free[group].pop(role), group, kind)
                waiting.remove(item)
                progress = True
            if not progress:
                sys.exit("gates without a placed pin: " + " ".join(item[0] for item in waiting))
        if cell_of == previous:
            break

    if os.environ.get("ECO2_MAP_DEBUG"):
        for name, value in sorted(cell_of.items(), key=lambda item: item[1][1]):
            print("placed", name, value)

    # Repeaters: a net whose loads lie beyond its driver's reach gets one
    # buffer of the driving group for each group of far loads
    def load_spot(load):
        if load[0] == "pin":
            return place(load[1])
        return place(cell_of[load[1]][0])

    repeaters = []
    net_driver = {}
    for name, (inst, group, kind) in list(cell_of.items()):
        master = components[inst][0]
        reach = USE_OF_REACH * drive_reach(master)
        origin = place(inst)
        far = collections.defaultdict(list)
        for load in loads[name]:
            if distance(origin, load_spot(load)) > reach:
                target = min(centre, key=lambda g: distance(centre[g], load_spot(load)))
                far[target].append(load)
        for target, far_loads in sorted(far.items()):
            span = max(distance(origin, load_spot(load)) for load in far_loads)
            role_kind = "buf2" if span <= USE_OF_REACH * SPARE_REACH["buf_2"] else "buf4"
            if span > USE_OF_REACH * SPARE_REACH["buf_4"]:
                sys.exit(f"{name}: loads {span:.0f} um away, beyond one repeater")
            roles = [r for r in SPARE_KINDS[role_kind] + SPARE_KINDS["buf4"] if r in free[group]]
            if not roles:
                sys.exit(f"{name}: no free repeater in group {group}")
            buffer = free[group].pop(roles[0])
            repeated = f"{name}_to_g{target:02d}"
            repeaters.append((repeated, buffer, group, name, far_loads, span))
            for load in far_loads:
                loads[name].remove(load)
            loads[repeated] = far_loads
            cell_of[repeated] = (buffer, group, "buf4" if "buf_c" in buffer or "buf_d" in buffer else "buf2")
            loads[name].append(("gate", repeated, 0))

    # Inputs: the net each pin of a used spare is cut onto
    def source_net(signal, group):
        if signal == "LO":
            return f"spare_g{group:02d}_tie_lo"
        if signal == "HI":
            return f"spare_g{group:02d}_tie_hi"
        if signal in taps:
            return taps[signal]
        if signal in flops:
            return pin_net[(cell_of[signal][0], "Q")]
        return "eco2_" + signal

    # Signals routed through a repeater reach their far loads from it
    feed = {}
    for repeated, buffer, group, name, far_loads, span in repeaters:
        for load in far_loads:
            feed[(load[0], load[1], load[2] if len(load) > 2 else None)] = repeated

    def feeding(signal, load):
        return feed.get((load[0], load[1], load[2] if len(load) > 2 else None), signal)

    edits = ["# Generated by scripts/eco/eco2_map.py from eco/eco2_patch.txt; do not edit"]
    used = []
    report = []
    gate_inputs = {name: inputs for name, _, inputs in gates}
    for repeated, buffer, group, name, far_loads, span in repeaters:
        gate_inputs[repeated] = [name]
    new_nets = set()

    for name, (inst, group, kind) in sorted(cell_of.items(), key=lambda item: item[1][0]):
        master = components[inst][0]
        if kind == "flop":
            continue
        input_pins, output_pin = PINS[kind]
        connections = []
        for index, signal in enumerate(gate_inputs[name]):
            signal = feeding(signal, ("gate", name, index))
            net = source_net(signal, group)
            connections.append((input_pins[index], net))
        output = "eco2_" + name
        new_nets.add(output)
        connections.append((output_pin, output))
        for pin, net in connections:
            if net.startswith("eco2_"):
                new_nets.add(net)
            edits.append(f"reconnect {{{inst}}} {pin} {{{net}}}")
        spans = [distance(place(inst), load_spot(load)) for load in loads[name]]
        taps_used = [(pin, net) for pin, net in connections if net in taps.values()]
        tap_text = " ".join(f"{pin}:{distance(place(inst), nearest_tap_pin(next(s for s, n in taps.items() if n == net), place(inst))):.0f}"
                            for pin, net in taps_used)
        used.append(f"used {inst} g{group:02d} {name} " + " ".join(f"{pin}={net}" for pin, net in connections))
        report.append((inst, f"g{group:02d}", kind, name, max(spans) if spans else 0.0, tap_text))

    for pin, signal in drives:
        inst, pin_name = pin.rsplit("/", 1)
        signal = feeding(signal, ("pin", plain(inst), pin_name))
        edits.append(f"reconnect {{{plain(inst)}}} {pin_name} {{eco2_{signal}}}")

    for name, spec in flops.items():
        inst, group, kind = cell_of[name]
        d_net = source_net(feeding(spec["D"], ("flop", name, "D")), group)
        q_net = pin_net[(inst, "Q")]
        edits.append(f"reconnect {{{inst}}} D {{{d_net}}}")
        edits.append(f"flag {{{inst}}}")
        spans = [distance(place(inst), load_spot(load)) for load in loads[name]]
        report.append((inst, f"g{group:02d}", "flop", name, max(spans) if spans else 0.0, ""))
        used.append(f"used {inst} g{group:02d} {name} D={d_net} Q={q_net} "
                    f"RESET_B={pin_net[(inst, 'RESET_B')]} SCD={pin_net[(inst, 'SCD')]} "
                    f"SCE={pin_net[(inst, 'SCE')]}")

    text = "\n".join(edits) + "\n"
    with open(os.path.join(out_dir, "edits.tcl"), "w") as out:
        out.write(text)
    with open(os.path.join(out_dir, "spares.txt"), "w") as out:
        out.write("# Generated by scripts/eco/eco2_map.py from eco/eco2_patch.txt\n")
        out.write("\n".join(used) + "\n")

    counts = collections.Counter(kind for _, (_, _, kind) in cell_of.items())

    # The stock of the groups within the reach R of a pin of the change,
    # counted before the mapping is trusted
    pins = [place(inst) for inst, _ in
            [(i, p) for signal in taps.values() for i, p in nets[signal] if i in components]]
    pins += [place(plain(pin.rsplit("/", 1)[0])) for pin, _ in drives]
    in_reach = sorted(group for group in centre
                      if min(distance(centre[group], point) for point in pins) <= GROUP_REACH)
    stock = collections.Counter()
    for group in in_reach:
        for kind, roles in SPARE_KINDS.items():
            stock[kind] += sum(1 for role in roles if role in groups[group])
    short = [kind for kind in counts if counts[kind] > stock[kind]]
    if short:
        sys.exit("the groups in reach are short of " + " ".join(short))
    with open(os.path.join(out_dir, "mapping.rpt"), "w") as out:
        out.write("# Generated by scripts/eco/eco2_map.py from eco/eco2_patch.txt\n")
        out.write(f"gates {len(gates)}, repeaters {len(repeaters)}, flip-flops {len(flops)}, "
                  f"groups {len({g for _, g, _ in cell_of.values()})}\n")
        out.write("kinds " + " ".join(f"{k}:{v}" for k, v in sorted(counts.items())) + "\n")
        out.write(f"groups within {GROUP_REACH} um of a pin of the change: "
                  + " ".join(f"g{group:02d}" for group in in_reach) + "\n")
        out.write("kind    needed  in reach\n")
        for kind in sorted(counts):
            out.write(f"{kind:7s} {counts[kind]:6d}  {stock[kind]:8d}\n")
        out.write(f"{'cell':22s} {'group':5s} {'kind':6s} {'role':18s} {'load um':>8s}  taps um\n")
        for inst, group, kind, name, span, tap_text in sorted(report, key=lambda r: (r[1], r[0])):
            out.write(f"{inst:22s} {group:5s} {kind:6s} {name:18s} {span:8.0f}  {tap_text}\n")
        out.write("\nconnections cut and made (pin: net before -> net after)\n")
        for line in edits[1:]:
            words = line.replace("{", "").replace("}", "").split()
            if words[0] != "reconnect":
                continue
            inst, pin, net = words[1:]
            before = pin_net.get((inst, pin), "open")
            out.write(f"{inst}/{pin}: {before} -> {net}\n")
    print(open(os.path.join(out_dir, "mapping.rpt")).read())


if __name__ == "__main__":
    main()
