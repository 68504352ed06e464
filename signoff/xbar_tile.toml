# -----------------------------------------------------------------------------
# xbar_tile.toml : sign-off configuration of the tile top level
# -----------------------------------------------------------------------------

include = ["signoff/xbar_tile.limits.toml", "signoff/xbar_tile.bumps.toml"]
design  = "designs/xbar_tile.json"
patience = 8

# Build folder of the judged databases (-D build=FOLDER for another one), and
# the partition's timing views: those of the routed partition, or, for the
# early run on the netlist, those of the placed one (-D bank_views=...)
[vars]
build      = "build"
bank_views = "$build/xbar_bank/views"

[files]
synth = "$build/xbar_tile/1_synth.v"
odb   = "$build/xbar_tile/final.odb"
gds   = "$build/xbar_tile/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xbar_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xbar_tile_shift.sdc"]

# -----------------------------------------------------------------------------
# Clock pins
# -----------------------------------------------------------------------------

# Clock pins, driven like the other inputs
[[timing.port]]
name    = ["clk", "pclk"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# -----------------------------------------------------------------------------
# Macros and the hardened partition
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/sram_probe_pkg.sv", "rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name   = "xbar_bank"
lef    = "$build/xbar_bank/xbar_bank.lef"
gds    = "$build/xbar_bank/final.gds"
lib    = { slow = "$bank_views/xbar_bank_ss.lib", typical = "$bank_views/xbar_bank_tt.lib", fast = "$bank_views/xbar_bank_ff.lib" }
# A hardened block: LEF, GDS and timing views, and no netlist key, which names
# a macro's SPICE netlist for lvs. The partition's own sign-off run (report)
# then gives each copy its power in the top's power and ir checks, and the
# levels check takes the partition as signed off only where that run passed
# on the same GDS and RTL. The top's gate-level runs compile the partition
# from its RTL, so its assertions run there and wait for a reset of four edges.
report = "$build/signoff/xbar_bank/report.json"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.acknowledge", "u_apb_regs.request", "u_rst_dist.clk_in_reset", "u_rst_dist.u_sync_clk_reset.q"]
reason = "APB request and acknowledge toggles, the clk domain's reset state and the pclk side's copy of it returned to clk, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.read_hold"]
to     = ["u_apb_regs.prdata"]
reason = "read data and error held stable from the acknowledge to the next request; prdata loads them after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.hold_wdata", "u_apb_regs.hold_bank", "u_apb_regs.hold_port", "u_apb_regs.hold_reg", "u_apb_regs.hold_cfg", "u_apb_regs.hold_write"]
reason = "address, write data and write flag held stable from the request to the acknowledge; clk registers load them after the synchronized request"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# The chain stitching threads each partition's scan inputs into the top's
# chains, so both designs are compared with those pins at 0. With scan_en low
# the partition's flops do not read them.
[[inserted]]
hold   = { "u_bank*/scan_in*" = 0 }
stage  = "layout"
reason = "partition scan inputs are rewired into the top's chains after synthesis, and read only in shift mode"

# -----------------------------------------------------------------------------
# Allowed structures
# -----------------------------------------------------------------------------

# Lockup latches where a scan chain passes between the two clocks' registers
[[allow]]
what   = "latch"
names  = ["scan_lockup_15_1"]
reason = "scan lockup latch, inserted by the chain stitching where a chain passes from one clock's registers to the other's"

# Word-aligned APB map with 16-bit registers
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the APB map is word aligned, so paddr[1:0] is ignored, and every register holds 16 bits, so pwdata[31:16] is not stored"
