# Waxwing-KRP specification limits: sky130hd, one flat level

kind = "block"
kit = "sky130hd"
cells = 176000                      # ceiling: twice the planned 88,000

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "met4"                  # signals on met1 to met4
top_supply_layer = "met5"           # grid on met4 and met5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[timing]
max_delay_ns = 8.0                  # Gray pointer launch to first synchronizer flop

# Clocks, by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 9.998                   # 100 MHz plus 200 ppm
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Port budgets, by interface and mode
[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [1.2, 4.5]               # valid after lane clock rise at the pin
against = "pin"

[[timing.port]]
name = "enc_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Sustained point rate
[[goal]]
figure = "bench_cycles_per_point"
max = 10.0

# Outline at RTL freeze: 4,278.0 x 2,850.6 um bounding box, northeast
# quarter notched, the L at 56% of the measured placed area
[[goal]]
figure = "die_area_um2"
max = 12194867

[[goal]]
figure = "die_width_um"
max = 4278.0

[[goal]]
figure = "die_height_um"
max = 2850.6
