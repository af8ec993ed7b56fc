# Madrid-SBF, 100 MHz grade: the requirements' targets with the grade's period and SRAM power
kind = "block"
kit = "sky130hd"
cells = 78000

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["core_clk", "reg_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

# Test ports and the core reset carry no data in func, and the base's 10 ns would leave nothing at 10.0 ns; they
# take the output stream's budget. reg_rst_n keeps the register port's entry above.
[[timing.port]]
name = ["scan_*", "test_mode", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 5 mW at 80 MHz, scaled to 100 MHz
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.25

[[goal]]
figure = "bench_frame_cycles"
max = 2048

[[goal]]
figure = "period_ns"
max = 10.0

# Recovered from the first grade's 96.35 mW, within the energy per frame of the 80 MHz revision's 80 mW
[[goal]]
figure = "power_mw"
max = 95.0

# Release 1.2's outline, 3,014.38 x 1,224.00 um, pin for pin
[[goal]]
figure = "die_area_um2"
max = 3690000
