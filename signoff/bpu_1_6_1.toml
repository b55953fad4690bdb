include = "signoff/bpu_compact.limits.toml"
design = "build/r161/src/design.json"

[files]
synth = "build/r161/synth/bpu.synth.v"
def = "build/r161-eco/layout/bpu_final.def"
gds = "build/r161-eco/layout/results/asap7/bpu/r161-eco/6_final.gds"

# RELEASE 1.6.1, THE COMPACT GRADE WITH THREE RTL REPAIRS
# The compact grade's RTL with the repairs of eco/1_6_1/ (shadow order within
# one ID, the barrier's hold on an ignored request, the assertions after a scan
# shift), synthesized again and laid out anew by the compact grade's flow and
# settings, with a timing ECO of threshold swaps on the routed database. The
# ports and the pin order stay those of release 1.4.

[frozen]
start = "build/low-power/layout/bpu_final.def"
keep = ["ports", "pin_order"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# TEST PORT BUDGETS

# The specification budgets the functional ports only. Scan ports and every port in shift mode follow the
# tester's 100 MHz shift clock.
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# MACROS

# The patched model holds the bench's clock-pin monitor.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/r161/src/model/fakeregfile_128x64.sv"]

[[macro]]
name = "droop_sensor"
lef = "views/droop_sensor.lef"
lib = { slow = "views/droop_sensor_ss.lib", typical = "views/droop_sensor_tt.lib", fast = "views/droop_sensor_ff.lib" }
model = ["model/droop_sensor.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement"

# LOCKUP LATCHES

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the axi_clk flops to the clk flops"

# UNREAD INPUTS

[[allow]]
what = "unread_input"
names = ["fetch_addr[0]", "fetch_addr[1]", "exe_target[0]", "exe_target[1]", "commit_target[0]", "commit_target[1]"]
reason = "byte offsets within an instruction word, ignored by the interface"

[[allow]]
what = "unread_input"
names = ["commit_meta[7]", "commit_meta[9]", "commit_meta[56]", "commit_meta[57]", "commit_meta[58]", "commit_meta[59]", "commit_meta[60]", "commit_meta[61]", "commit_meta[62]", "commit_meta[63]"]
reason = "metadata fields that travel with the branch for the core but take no part in the main-table writes"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are word aligned, and every access is allowed whatever its protection"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wstrb[1]", "s_axi_wstrb[2]"]
reason = "no writable register field lies in these bits (CTRL 3:0, TRIM 7:0, STATUS 31)"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, synchronised by two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI reset pin, synchronised by two flops on axi_clk and by two more on clk for the divider clear"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, and the tester drives both resets on the shift clock"

# POWER

[power]
workload = "test=workload"
# steady traffic of the workload's first seed, without the resets, the initialisation passes and the barriers
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
