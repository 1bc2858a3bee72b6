# amf_chip4: limits from the specification, four-lane derivative

kind  = "block"
kit   = "ihp-sg13g2"
cells = 119000                     # ceiling: twice the 59,471 cells at four lanes

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the workload's power

# The chip's signal ports are its bond pads, which the pad ring draws on
# TopMetal2, and the routing check counts ports. Signal and clock wiring is
# held to Metal1 to Metal5 by the goal signal_wire_above_metal5_um below.
[routing]
top_layer        = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.68                # one core period on any crossing

# Clocks: functional and MBIST modes

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "vid_clk"
modes          = ["func", "mbist"]
period_ns      = 17.36
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "adc_clk"
modes          = ["func", "mbist"]
period_ns      = 17.36
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "mbist"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.26]

# Clocks: scan shift at 20 MHz

[[timing.clock]]
name           = "vid_clk"
modes          = ["shift"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.26]
optional       = true

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.26]

# ADC bus, against its forwarded data clock

[[timing.port]]
name     = "adc_data*"
modes    = ["func", "mbist"]
input_ns = [1.0, 7.0]
against  = "pin"
driver   = "sg13g2_buf_4"
load_ff  = 5000

# Video output, against the forwarded 57.6 MHz clock

[[timing.port]]
name      = "vid_data*"
modes     = ["func", "mbist"]
output_ns = [0.0, 7.8]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 5000

[[timing.port]]
name      = "vid_valid"
modes     = ["func", "mbist"]
output_ns = [0.0, 7.8]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 5000

# Register ring, against ring_clk

[[timing.port]]
name     = "ring_sel"
modes    = ["func", "mbist"]
input_ns = [0.0, 40.0]
against  = "pin"
driver   = "sg13g2_buf_4"
load_ff  = 5000

[[timing.port]]
name     = "ring_di"
modes    = ["func", "mbist"]
input_ns = [0.0, 40.0]
against  = "pin"
driver   = "sg13g2_buf_4"
load_ff  = 5000

[[timing.port]]
name      = "ring_do"
modes     = ["func", "mbist"]
output_ns = [0.0, 40.0]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 5000

# Every other port: board driver and load

[[timing.port]]
name    = "*"
modes   = ["func", "mbist"]
driver  = "sg13g2_buf_4"
load_ff = 5000

# Scan shift: tester timing at 20 MHz

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 5000

# Throughput, from the bench's FIGURE lines

# A 64-tap filter within the 3 kHz interval, solve and sweep alike

[[goal]]
figure = "bench_solve64_cycles"
max    = 38400

[[goal]]
figure = "bench_solve24_cycles"
max    = 12000

[[goal]]
figure = "bench_sweep64_cycles"
max    = 38400

[[goal]]
figure = "bench_sweep24_cycles"
max    = 38400

# Signal and clock wiring on Metal1 to Metal5 only: the routed signal wire
# length less its Metal1 to Metal5 parts (1 um for rounding)

[[goal]]
figure = "signal_wire_above_metal5_um"
value  = "wire_length_um - wire_length_Metal1_um - wire_length_Metal2_um - wire_length_Metal3_um - wire_length_Metal4_um - wire_length_Metal5_um"
max    = 1.0

# Outline: 1.25 times as wide as tall. The die area that 53% core
# utilization gives joins at the derivative's RTL freeze, from its measured
# routed cell area.

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.245
max    = 1.255
