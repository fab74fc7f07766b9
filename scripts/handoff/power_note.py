# ============================================================================
# power_note.py  SRAM power assumption and the sign-off power figures
# ============================================================================
# Run as: python3 scripts/handoff/power_note.py LIMITS_TOML REPORT_JSON OUT

import json
import os
import sys
import tomllib

if len(sys.argv) != 4:
    sys.exit("usage: power_note.py LIMITS_TOML REPORT_JSON OUT")
limits_file, report_file, out_file = sys.argv[1:]

with open(limits_file, "rb") as limits:
    macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
if not macro_mw:
    sys.exit(f"power_note: no [power] macro_mw in {limits_file}")

# Instances of each macro in the final layout, from the sign-off inputs
MACRO_COUNT = {"sky130_sram_2kbyte_1rw1r_32x512_8": 2, "sky130_sram_1kbyte_1rw1r_32x256_8": 5}

lines = [
    "orris_ce power note: written by scripts/handoff/power_note.py, not edited by hand",
    "",
    "SRAM power assumption",
    "  The kit gives no power view of the SRAM macros, so each is assumed to draw",
    "  a fixed power in the static IR-drop analysis and the power total:",
]
total_assumed = 0.0
for macro, power in sorted(macro_mw.items()):
    count = MACRO_COUNT.get(macro)
    if count is None:
        sys.exit(f"power_note: unknown macro {macro} in {limits_file}")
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

with open(out_file, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"power_note: {out_file}")
