kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.droop_sensor = 0.4

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# PORT BUDGETS

[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pred_*"
modes = ["func"]
output_pct = [0, 45]
load_ff = 4

[[timing.port]]
name = "exe_*"
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "commit_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "flush_*"
modes = ["func"]
input_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "droop_alert"
load_ff = 4

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# THROUGHPUT

[[goal]]
figure = "bench_lookup_rate_pct"
min = 100

# OUTLINE

# The derivative with 64-word register files: the compact grade's 65% starting
# utilization at 1.6 : 1 with the smaller macros, about 5% below the compact
# grade's 20,575 um2
[[goal]]
figure = "die_area_um2"
max = 19500

# POWER RECOVERY

# Total power at the typical corner over the workload's steady-traffic window,
# about 24% below the 850 MHz grade's 124.5 mW
[[goal]]
figure = "power_mw"
max = 95
