# Arandal-RXBF receive beamformer, fast speed grade rxbf160: limits of the
# specification. The layout of rxbf, run at 160 MHz (6.25 ns) for a front
# end that samples at 40 MS/s. Every target is that of rxbf at its own
# clock; the port budgets keep their values in ns, since the neighbours'
# delays are their own clock-to-output and wire
kind = "block"
kit  = "ihp-sg13g2"

# The same netlist as rxbf. This is the ceiling
cells = 64000

# Targets hold at slow with OCV; hold is also checked at fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Approved cell list: the build removes the disallowed cells from the kit's LEF
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "build/kit/sg13g2_stdcell_approved.lef"]

[limits]
ir_drop_pct = 2

# Metal1 to Metal5 for signals; Metal5 and TopMetal1 for the grid
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 6.25
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# Port budgets, from the mean clock arrival at the registers
[[timing.port]]
name     = "smp_*"
modes    = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name     = "line_start"
modes    = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name      = "beam_*"
modes     = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 45.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 45.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_2"
load_ff = 20

# Throughput: at least 5.0 MS/s of beam samples for each lane at 160 MHz,
# 4.25 MS/s scaled with the clock
[[goal]]
figure = "msps_per_lane"
value  = "bench_beam_samples * 160.0 / (bench_beam_cycles * bench_lanes)"
min    = 5.0

# The outline of rxbf: a core 1.4 times taller than wide at 52% starting
# utilization at its RTL freeze, die 1,583.04 by 2,211.30 um
[[goal]]
figure = "die_area_um2"
max    = 3500600
