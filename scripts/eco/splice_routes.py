#!/usr/bin/env python3
# ============================================================================
# splice_routes.py  Splice routed nets into a patched DEF
# ============================================================================
"""Usage: splice_routes.py PATCHED.def ROUTED.def NETS.txt OUT.def

PATCHED.def holds the change with the listed nets unrouted and every other
net with its wires. ROUTED.def is the router's session, where the listed
nets are routed and every other net is special. OUT.def is PATCHED.def with
the listed nets taken from ROUTED.def and the via definitions of both.
"""

import re
import sys


def sections(text):
    """Start and end offsets of the VIAS and NETS sections."""
    spans = {}
    for name in ("VIAS", "NETS"):
        start = re.search(rf"^{name} \d+ ;\n", text, re.M)
        end = re.search(rf"^END {name}\n", text, re.M)
        if not start or not end:
            sys.exit(f"no {name} section")
        spans[name] = (start.start(), start.end(), end.start(), end.end())
    return spans


def statements(body):
    """Statements of a section, each from '- NAME' to its ';'."""
    items = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        items.append((match.group(1), match.group(0)))
    return items


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    patched = open(sys.argv[1]).read()
    routed = open(sys.argv[2]).read()
    names = [line.strip() for line in open(sys.argv[3])
             if line.strip() and not line.startswith("#")]
    wanted = {name.replace("[", "\\[").replace("]", "\\]") for name in names} | set(names)

    patched_spans = sections(patched)
    routed_spans = sections(routed)

    # Nets of the change from the router's session
    _, body_start, body_end, _ = routed_spans["NETS"]
    routed_nets = dict(statements(routed[body_start:body_end]))
    missing = [name for name in names if name not in routed_nets
               and name.replace("[", "\\[").replace("]", "\\]") not in routed_nets]
    if missing:
        sys.exit(f"{len(missing)} nets not in the routed DEF, e.g. {missing[:3]}")

    _, body_start, body_end, _ = patched_spans["NETS"]
    out_nets = []
    replaced = 0
    for name, statement in statements(patched[body_start:body_end]):
        if name in wanted:
            out_nets.append(routed_nets[name].strip("\n"))
            replaced += 1
        else:
            out_nets.append(statement.strip("\n"))
    if replaced != len(names):
        sys.exit(f"{replaced} nets replaced, {len(names)} listed")

    # Via definitions of both sessions, each name once
    vias = {}
    for text, spans in ((patched, patched_spans), (routed, routed_spans)):
        _, body_start, body_end, _ = spans["VIAS"]
        for name, statement in statements(text[body_start:body_end]):
            if name in vias and vias[name].split() != statement.split():
                sys.exit(f"via {name} differs between the two DEFs")
            vias.setdefault(name, statement.strip("\n"))

    vias_start, _, _, vias_end = patched_spans["VIAS"]
    nets_start, _, _, nets_end = patched_spans["NETS"]
    out = (patched[:vias_start]
           + f"VIAS {len(vias)} ;\n" + "\n".join(vias.values()) + "\nEND VIAS\n"
           + patched[vias_end:nets_start]
           + f"NETS {len(out_nets)} ;\n" + "\n".join(out_nets) + "\nEND NETS\n"
           + patched[nets_end:])
    with open(sys.argv[4], "w") as handle:
        handle.write(out)
    print(f"splice: {replaced} nets routed into {sys.argv[4]}, {len(vias)} via definitions")


if __name__ == "__main__":
    main()
