# ============================================================================
# orris_ce_eco1.toml  Sign-off configuration of the Orris-CE ECO 1 layout
# ============================================================================

include = "signoff/orris_ce.limits.toml"
design  = "build/eco1/design.json"

# About 70,000 final cells and seven macros: every tool gets three times its
# time, as for the released design
patience = 3

# The ECO's layout folder; the released layout is the frozen start
[vars]
flow = "build/eco1/flow"

# ---------------------------------------------------------------- macros
# The models are the patched copy's, made by make eco1-src. The layout was
# made with run-time copies of the kit's LEF that carry antenna gate areas on
# the input pins.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/eco1/src/rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["build/eco1/src/rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ---------------------------------------------------------------- files
[files]
synth = "build/eco1/synth/orris_ce.synth.v"
def   = "$flow/11_eco1.def"
gds   = "$flow/11_eco1.gds"

# ---------------------------------------------------------------- modes
# One SDC serves both modes; signoff sets SIGNOFF_MODE for each
[[mode]]
name = "func"
sdc  = ["constraints/orris_ce.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orris_ce.sdc"]

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every register holds 16 bits or fewer, so the upper half of the write data is reserved and ignored"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement; the RTL has the scan ports, outputs tied low"

# ---------------------------------------------------------------- SRAM pins
[[timing.macro_pin]]
name   = ["u_obs.u_sram/addr0*", "u_obs.u_sram/addr1*", "u_obs.u_sram/wmask0*",
          "u_gram.u_sram/addr0*", "u_gram.u_sram/addr1*", "u_gram.u_sram/wmask0*",
          "u_resid.u_sram/addr0*", "u_resid.u_sram/addr1*", "u_resid.u_sram/wmask0*",
          "u_score.u_sram/addr0*", "u_score.u_sram/addr1*", "u_score.u_sram/wmask0*",
          "u_vec.u_sram/addr0*", "u_vec.u_sram/addr1*", "u_vec.u_sram/wmask0*",
          "u_gain.u_sram/addr0*", "u_gain.u_sram/addr1*", "u_gain.u_sram/wmask0*",
          "u_prior.u_sram/addr0*", "u_prior.u_sram/addr1*", "u_prior.u_sram/wmask0*"]
reason = "the memories' Liberty allows 0.04 ns on address and mask pins, which no cell of the kit meets at the slow corner; the SDC's 0.5 ns limit holds them"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_crossing.req_level", "u_regs.u_crossing.ack_level",
          "u_capture.u_mode_crossing.req_level", "u_capture.u_mode_crossing.ack_level",
          "u_sample_fifo.wr_gray", "u_sample_fifo.rd_gray"]
reason = "request and acknowledge levels of the register and mode crossings, and the sample FIFO's Gray pointers, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "smp_rst_n", "reg_rst_n"]
reason = "outside pins, asserted asynchronously and released through the reset synchronizer of their own domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_core_rst_sync.stage2", "u_smp_rst_sync.stage2", "u_reg_rst_sync.stage2"]
reason = "synchronized resets reach the other domains only through two-flop synchronizers, which the sample FIFO and the register crossing use as remote resets"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_crossing.request_hold", "u_regs.u_crossing.response_hold",
          "u_capture.u_mode_crossing.hold", "u_sample_fifo.g_word[*].word"]
reason = "held words, loaded before their request level or Gray pointer crosses and still until it is answered, so the far side reads them only behind its synchronizer"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "smp_rst_n", "reg_rst_n"]
reason = "in shift the reset synchronizers are bypassed, so each raw pin reaches the reset inputs directly; the tester holds the resets inactive while it shifts"

# ---------------------------------------------------------------- frozen layout
# The released routed layout is the start. Only the patch's cells may
# differ: the cells of the old cones that the patch leaves without a load
# are removed, and fill is removed and placed again around the new cells.
[frozen]
start  = "build/flow/10_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_047594_", "_047595_", "_047596_", "_047597_", "_047598_", "_047902_", "_047903_", "_047904_", "_047905_", "_047906_", "_047907_", "_047908_", "_047909_", "_047910_", "_047911_", "_047912_", "_048222_", "_048223_", "_053737_", "_054539_", "_065859_", "_066055_", "_066056_", "_066057_", "_066058_", "_066059_", "_071914_", "_071923_", "_071931_", "_071932_", "_071934_", "_071935_", "_072137_", "_072138_", "_076932_", "_076933_", "_076934_", "_076935_", "_076936_", "_076937_", "load_slew62940", "load_slew62941", "load_slew65976", "load_slew65977", "load_slew65978", "load_slew65979", "load_slew89218", "load_slew89219", "rebuffer91345", "rebuffer91346", "rebuffer93146", "rebuffer93147", "rebuffer93148", "rebuffer93149", "rebuffer93150", "rebuffer93151", "rebuffer93152", "rebuffer93651", "hold101073", "hold101466", "hold101723"]
reason = " the cells of the LAMBDA clamp's old cones, which the patch leaves without a load"

# ---------------------------------------------------------------- ECO plan
# The patch replaces the cones of 18 register inputs: 56 new cells in place
# of 61 old ones. The electrical repair of the patch's own nets adds about
# 70 buffers where a cone spans the register file and the sequencer. No
# existing cell is moved or resized, and only the nets of the patch and
# their neighbours on the routing grid are routed again.
[[goal]]
figure = "cells_added"
max    = 140

[[goal]]
figure = "cells_removed"
max    = 61

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 500
