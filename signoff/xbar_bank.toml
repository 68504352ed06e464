# -----------------------------------------------------------------------------
# xbar_bank.toml : sign-off configuration of the output bank partition
# -----------------------------------------------------------------------------

include = "signoff/xbar_bank.limits.toml"
design  = "designs/xbar_bank.json"
patience = 4

# Build folder of the judged databases (-D build=FOLDER for another one)
[vars]
build = "build"

[files]
synth = "$build/xbar_bank/1_synth.v"
odb   = "$build/xbar_bank/final.odb"
gds   = "$build/xbar_bank/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xbar_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xbar_bank_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Top budget plus the wire from the die edge or the spine register to the pin.
# The clock offset between the levels is removed because the top drives each
# partition's clock pin early by the partition's insertion delay.

[[timing.port]]
name      = ["wr0_*", "wr1_*", "wr_tick", "cfg_*", "rst_n", "acc_*", "ev_*"]
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

[[timing.port]]
name      = ["tin_*", "cout_*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

[[timing.port]]
name      = ["nack_*"]
modes     = ["func"]
input_ns  = [0.0, 0.580]
output_ns = [0.0, 0.580]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 8.0
optional   = true

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 8.0

# Clock pins, driven like the other inputs
[[timing.port]]
name    = ["clk"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/sram_probe_pkg.sv", "rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# Input buffer of the top, simulated with the partition where it stands
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# The partition has no clock multiplexer and no reset bypass, so its test_mode
# input, declared for the scan port set that both levels share, is read by nothing.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "no clock multiplexer or reset bypass in the partition reads test_mode; the port keeps the scan port set of both levels"

# Broken write bus cells and the flags in reset, at partition pins that the tile bench cannot drive this way
[[extra_bench]]
top      = "xbar_bank_tb"
files    = ["tb/xbar_bank_tb.sv"]
plusargs = ["+test=broken", "+test=reset"]
