# Asana-BOOK: the specification's limits for the block level.
kind = "block"
kit = "asap7"

# Twice the planned placed size of about 50,000 cells.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power assumed for static IR drop, counted on every instance.
[power]
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeram7_128x64 = 0.6

# Core clock: 805.66 MHz, the 25.78125 Gb/s feed lane over 32.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.2412
uncertainty_ns = [0.008, 0.037]

# Register port clock, asynchronous to the core clock.
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# Scan shift: every clock at 100 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# Update ingress: the parser abuts the block.
[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Record egress: the trigger block sits across a channel.
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

# Register port on reg_clk.
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan shift: every port held to the 100 MHz budget of the register port.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads, the same in every mode.
[[timing.port]]
name = ["upd_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = ["rec_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput: one update every two clocks, sustained.
[[goal]]
figure = "bench_update_interval_cycles"
max = 2.0

# Latency from update accepted to record out, without re-center or backpressure.
[[goal]]
figure = "bench_max_latency_cycles"
max = 9

# Ingress stall of one re-center.
[[goal]]
figure = "bench_max_recenter_stall_cycles"
max = 8

# Outline fixed at RTL freeze: 1:1.5 at 52% starting utilization,
# die 213.624 x 317.790 um.
[[goal]]
figure = "die_area_um2"
max = 67888
