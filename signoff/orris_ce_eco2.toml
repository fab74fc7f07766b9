# ============================================================================
# orris_ce_eco2.toml  Sign-off configuration of the released design
# ============================================================================

include = "signoff/orris_ce.limits.toml"
design  = "build/eco2/design.json"

# About 67,000 placed cells and seven macros: every tool gets three times its
# time. The mutants' proofs keep their 20 s limit at any patience (run M1 at
# 30 wrote the same command lines), so a larger value gains nothing there.
patience = 3

# The layout folder and the patched copy of the sources, both made by make
[vars]
flow = "build/eco2/flow"
src  = "build/eco2/src"

# ---------------------------------------------------------------- macros
# The layout was made with run-time copies of the kit's LEF that carry
# antenna gate areas on the input pins
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["$src/rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["$src/rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ---------------------------------------------------------------- 80 MHz use
# The runs whose behaviour depends on the ratio of the clocks, repeated at
# the 12.5 ns core clock of the 80 MHz grade. The command adds the 10 ns
# period after these arguments, and the bench takes the first one given.
[[extra_bench]]
top       = "tb_orris_ce"
files     = ["$src/tb/tb_orris_ce.sv"]
inc       = ["$src/tb"]
timescale = "1ns/1ps"
plusargs  = ["+period_ns=12.5 +test=workload +seed=21 +verilator+error+limit+100",
             "+period_ns=12.5 +test=registers +seed=24 +verilator+error+limit+100",
             "+period_ns=12.5 +test=reset_core +seed=26 +verilator+error+limit+100",
             "+period_ns=12.5 +test=reset_smp +seed=27 +verilator+error+limit+100",
             "+period_ns=12.5 +test=reset_reg +seed=28 +verilator+error+limit+100",
             "+period_ns=12.5 +test=reset_phase +seed=29 +verilator+error+limit+100",
             "+period_ns=12.5 +test=reset_all +seed=30 +verilator+error+limit+100"]

# ---------------------------------------------------------------- files
[files]
synth = "build/eco2/synth/orris_ce.synth.v"
def   = "$flow/10_eco.def"
gds   = "$flow/10_eco.gds"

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

# ---------------------------------------------------------------- goals
# Power on the workload at tt, with the limits' 5 mW for each macro; the
# four parts are recorded without bounds
[[goal]]
figure = "power_mw"
max    = 72

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "sequential_power_mw"

[[goal]]
figure = "combinational_power_mw"

[[goal]]
figure = "macro_power_mw"
