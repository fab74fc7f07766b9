# ============================================================================
# spare_list.py  Spare cells of the final layout for metal-only changes
# ============================================================================

import re
import sys
from collections import OrderedDict

SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    units = None
    cells = []
    in_components = False
    pending = ""
    with open(path) as layout:
        for line in layout:
            line = line.strip()
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            pending = f"{pending} {line}".strip()
            if not pending.endswith(";"):
                continue
            statement, pending = pending, ""
            name = statement.split()[1]
            if not SPARE.match(name.replace("\\", "")):
                continue
            match = COMPONENT.match(statement)
            if not match:
                sys.exit(f"spare list FAIL unreadable component line: {statement}")
            cells.append(match.groups())
    if units is None:
        sys.exit(f"spare list FAIL no DEF units in {path}")
    return units, cells


def read_used(path):
    """Roles of the spares that a change connected, from its list of used spares."""
    used = {}
    with open(path) as listing:
        for line in listing:
            words = line.split("#")[0].split()
            if words and words[0] == "used":
                used[words[1]] = words[3]
            elif words and words[0] != "freed":
                sys.exit(f"spare list FAIL unreadable line in {path}: {line.strip()}")
    return used


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: spare_list.py FINAL_DEF OUTPUT [USED_SPARES]")
    def_path, out_path = sys.argv[1:3]
    used = read_used(sys.argv[3]) if len(sys.argv) == 4 else {}
    units, cells = read_def(def_path)
    if not cells:
        sys.exit(f"spare list FAIL no spare cells in {def_path}")

    groups = OrderedDict()
    rows = []
    for name, master, _, x, y, orient in cells:
        group, role = SPARE.match(name).groups()
        x_um, y_um = int(x) / units, int(y) / units
        groups.setdefault(int(group), []).append((role, x_um, y_um))
        rows.append((int(group), role, name, master, x_um, y_um, orient))

    with open(out_path, "w") as out:
        out.write(f"# Spare cells of {def_path}, written by scripts/handoff/spare_list.py\n")
        out.write("# Locations are the cells' lower-left corners in um. Inputs are tied to the\n")
        out.write("# group's tie cell (role tie, nets spare_gNN_tie_lo and spare_gNN_tie_hi), and\n")
        out.write("# outputs are open. The flop is clocked through spare_clock_gate, and is\n")
        out.write("# scan-enabled, reset and on a scan chain.\n")
        if used:
            out.write(f"# The {len(used)} cells with a role in the last column were connected by a\n")
            out.write("# metal-only change and are no longer spare.\n")
        out.write(f"# {len(groups)} groups, {len(rows)} cells\n\n")
        out.write(f"# {'group':<6} {'x_um':>10} {'y_um':>10} {'cells':>5}  sram_buffer\n")
        for group, members in sorted(groups.items()):
            x_centre = sum(m[1] for m in members) / len(members)
            y_centre = sum(m[2] for m in members) / len(members)
            sram = "yes" if any(m[0] == "sram_buf" for m in members) else "no"
            out.write(f"# g{group:02d}    {x_centre:10.2f} {y_centre:10.2f} {len(members):5d}  {sram}\n")
        out.write(f"\n{'instance':<24} {'master':<28} {'x_um':>10} {'y_um':>10} orient"
                  + ("  used as" if used else "") + "\n")
        for group, role, name, master, x_um, y_um, orient in sorted(rows):
            out.write(f"{name:<24} {master:<28} {x_um:10.3f} {y_um:10.3f} {orient}"
                      + (f"  {used[name]}" if name in used else "") + "\n")
    missing = sorted(set(used) - {row[2] for row in rows})
    if missing:
        sys.exit(f"spare list FAIL used spares not in {def_path}: {' '.join(missing)}")
    print(f"spare list: {len(rows)} cells in {len(groups)} groups written to {out_path}")


if __name__ == "__main__":
    main()
