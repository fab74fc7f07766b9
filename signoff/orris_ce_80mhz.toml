# ============================================================================
# orris_ce_80mhz.toml  Power of the released layout at 12.5 ns
# ============================================================================

# Run only as 'make power-80mhz' (--only power). The layout is the one that
# signoff/orris_ce.toml judges at 10 ns; the core clock and the workload
# run at the 80 MHz use's 12.5 ns, so the other checks do not apply here.
include = "signoff/orris_ce.limits.toml"
design  = "design.json"
name    = "orris_ce_80mhz"
patience = 3

[vars]
flow = "build/flow"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ---------------------------------------------------------------- files
[files]
synth = "build/synth/orris_ce.synth.v"
def   = "$flow/10_eco.def"
gds   = "$flow/10_eco.gds"

# ---------------------------------------------------------------- mode
[[mode]]
name = "func"
sdc  = ["constraints/orris_ce.sdc"]
vars = { CORE_PERIOD = "12.5" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement; the RTL has the scan ports, outputs tied low"

# ---------------------------------------------------------------- power
# The workload at 12.5 ns; the bench takes the first period it is given
[power]
workload = "+period_ns=12.5 +test=workload +seed=1 +verilator+error+limit+100"
