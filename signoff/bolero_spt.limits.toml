# Bolero-SPT block specification: the limits of the base design at 870 MHz.
# Times are in ns, loads in fF. Each budget names its mode, because the first
# entry that matches a clock or port binds.

kind = "block"
kit = "asap7"

# Planned about 50,000 cells as placed. This is a ceiling at twice that
# estimate, because synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 8.0, fakeram_256x128 = 3.0 }

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.149
uncertainty_ns = [0.008, 0.0345]

[[timing.clock]]
name = "ev_clk"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.0428]

# Clocks, scan shift mode
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "ev_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Cell ingress, from the adjacent flow classifier
[[timing.port]]
name = "in_ready"
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_pct = [0.0, 45.0]

# Rescan queue, across the die
[[timing.port]]
name = "rq_ready"
modes = ["func"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = "rq_*"
modes = ["func"]
output_pct = [0.0, 55.0]

# Match output, on the event-fabric clock
[[timing.port]]
name = "match_ready"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "match_*"
modes = ["func"]
output_pct = [0.0, 40.0]

# Resets, each released on its own clock
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ev_rst_n"
modes = ["func"]
input_pct = [0.0, 50.0]

# Scan, at the 100 MHz shift clock
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 40.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# In-order throughput: 8 bytes a cycle with 8 engines. The figure is measured at the match
# output over 16,000 core cycles of steady full-size traffic; 7,990 allows
# for the two window edges, which are timed on the event clock.
[[goal]]
figure = "bench_inorder_bytes_per_kcycle"
min = 7990

# Outline at RTL freeze. The 13 macros (29,367 um2) and about 15,000 um2 of
# standard cells and taps fill 52% of a 371.5 x 232.2 um core at 1.6:1,
# inside a die of 375.84 x 236.52 um (88,894 um2).
[[goal]]
figure = "die_area_um2"
max = 89000
