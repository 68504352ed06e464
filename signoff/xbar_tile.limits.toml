# Tile top level: limits from the Pokeweed-XBAR statement of work

kind = "block"
kit  = "asap7"

# Planned size of the top's own logic 16,000 cells; the bar is twice that
cells = 32000

[limits]
# The 3% static drop is shared: 2.5% at the top, 0.5% inside each partition
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.0 }

# Clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9638
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets

[[timing.port]]
name      = ["row_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

[[timing.port]]
name      = ["tin_*", "cout_*"]
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

[[timing.port]]
name      = ["nack_*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

[[timing.port]]
name       = ["p*"]
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 8.0

# Scan ports in func, where a flow SDC leaves scan_en free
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

# Throughput and write latency, from the top-level bench

[[goal]]
figure = "bench_tile_gbps"
min    = 531.0

[[goal]]
figure = "bench_write_latency_cycles"
max    = 10

[[goal]]
figure = "bench_write_latency_spread"
max    = 0

# Outline at RTL freeze: the notched tile that the partition rows and the
# 1.2 aspect ratio give (bounding box 334.152 x 401.760 um), with about 2%
# for row and grid snapping

[[goal]]
figure = "die_area_um2"
max    = 137000
