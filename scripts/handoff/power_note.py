# ============================================================================
# power_note.py  SRAM power assumption and the sign-off power figures
# ============================================================================
# Run as: python3 scripts/handoff/power_note.py LIMITS_TOML DEF REPORT_JSON OUT
#         [CORNER_POWER_LOG...]

import json
import os
import re
import sys
import tomllib

if len(sys.argv) < 5:
    sys.exit("usage: power_note.py LIMITS_TOML DEF REPORT_JSON OUT [CORNER_POWER_LOG...]")
limits_file, def_file, report_file, out_file = sys.argv[1:5]
corner_logs = sys.argv[5:]

with open(limits_file, "rb") as limits:
    macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
if not macro_mw:
    sys.exit(f"power_note: no [power] macro_mw in {limits_file}")

# Instances of each macro in the final layout
MACRO_COUNT = {macro: 0 for macro in macro_mw}
with open(def_file) as layout:
    for line in layout:
        if line.startswith("END COMPONENTS"):
            break
        if match := re.match(r"\s*-\s+\S+\s+(sky130_sram_\w+)", line):
            if match[1] in MACRO_COUNT:
                MACRO_COUNT[match[1]] += 1

lines = [
    "orris_ce power note: written by scripts/handoff/power_note.py, not edited by hand",
    "",
    "SRAM power assumption",
    "  The kit gives no power view of the SRAM macros, so each is assumed to draw",
    "  a fixed power in the static IR-drop analysis and the power total:",
]
total_assumed = 0.0
for macro, power in sorted(macro_mw.items()):
    count = MACRO_COUNT[macro]
    if count == 0:
        sys.exit(f"power_note: no instance of {macro} in {def_file}")
    total_assumed += count * power
    lines.append(f"    {macro:36} {count} x {power:.1f} mW")
lines.append(f"    {'total':36} {total_assumed:.1f} mW")
lines.append("")

if not os.path.exists(report_file):
    lines += [
        "Sign-off figures",
        f"  No sign-off report ({report_file}) exists for this layout, so no power",
        "  or IR-drop figure is given here. Run make signoff for them.",
    ]
else:
    with open(report_file) as report:
        data = json.load(report)
    figures = data.get("figures", {})
    power_check = data.get("checks", {}).get("power", {})
    ir_check = data.get("checks", {}).get("ir", {})
    needed = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "leakage_power_mw", "ir_drop_pct", "ir_drop_mv"]
    absent = [name for name in needed if name not in figures]
    if absent:
        sys.exit(f"power_note: {report_file} lacks {', '.join(absent)}")
    total_text = next((item["text"] for item in power_check.get("items", [])
                       if item.get("name") == "total"), "")
    cells = (figures["clock_power_mw"] + figures["sequential_power_mw"]
             + figures["combinational_power_mw"])
    lines += [
        "Sign-off figures",
        f"  From {report_file}, verdict {data.get('verdict')}.",
        f"  Power: {total_text}",
        f"    {'total':36} {figures['power_mw']:8.2f} mW",
        f"    {'standard cells':36} {cells:8.2f} mW "
        f"(clock {figures['clock_power_mw']:.2f}, sequential {figures['sequential_power_mw']:.2f}, "
        f"combinational {figures['combinational_power_mw']:.2f})",
        f"    {'SRAM macros, Liberty and assumption':36} {figures['macro_power_mw']:8.2f} mW",
        f"    {'leakage, all cells':36} {figures['leakage_power_mw']:8.3f} mW",
        "  Static IR drop, worst of each rail:",
    ]
    for item in ir_check.get("items", []):
        lines.append(f"    {item.get('name', ''):12} {item.get('text', '')}")
    lines += ["", "  Every figure that includes the SRAMs rests on the assumption above and",
              "  on their typical-only views, and is an estimate."]

# ---------------------------------------------------------------- corners
# Power of the routed netlist at each corner from the sign-off run's
# activity, by scripts/handoff/corner_power.tcl; the SRAM figure there is
# their typical Liberty alone, so the assumption is added
if corner_logs:
    lines += ["", "Power at each corner",
              "  Computed with report_power on the routed netlist and the corner's SPEF,",
              "  with the activity that the sign-off run recorded from the workload run.",
              "  The SRAMs have a typical view only, so their Liberty power is the same",
              "  figure at every corner, and the assumption above is added to it.",
              f"    {'corner':14} {'cells mW':>9} {'SRAM mW':>9} {'total mW':>9}"]
for path in corner_logs:
    corner = os.path.basename(path).split(".")[1]
    found = {}
    with open(path) as log:
        for line in log:
            if match := re.match(r"power (cells|macro)\s.*total\s+([\d.]+) mW", line):
                found[match[1]] = float(match[2])
    if set(found) != {"cells", "macro"}:
        sys.exit(f"power_note: no power totals in {path}")
    macro = found["macro"] + total_assumed
    lines.append(f"    {corner:14} {found['cells']:9.2f} {macro:9.2f} {found['cells'] + macro:9.2f}")

with open(out_file, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"power_note: {out_file}")
