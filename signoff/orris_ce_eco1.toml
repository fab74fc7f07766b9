# ============================================================================
# orris_ce_eco1.toml  Sign-off configuration of the LAMBDA clamp ECO
# ============================================================================

include = "signoff/orris_ce.limits.toml"
design  = "build/eco1/design.json"

# About 67,000 placed cells and seven macros: every tool gets three times its time
patience = 3

# The layout folder, so that a run can judge a layout built elsewhere
[vars]
flow = "build/flow"

# ---------------------------------------------------------------- macros
# The models are the patched copy's, made by make eco1-src
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/eco1/src/rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["build/eco1/src/rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ---------------------------------------------------------------- layout
