include = ["signoff/refiner.limits.toml", "signoff/refiner.power.toml"]
design = "eco/design.json"

# the recovered block after the unity gain ECO (make unity_gain), against the recovered database
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/refiner/unity_gain/1_2_yosys.v"
odb = "$work/results/asap7/refiner/unity_gain/6_final.odb"
gds = "$work/results/asap7/refiner/unity_gain/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/refiner_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/refiner_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro/fakeram7_256x32.v"]

# ports that the specification's entries leave out: the clocks, resets and
# test controls, the scan ports in functional mode and the other ports while
# shifting. They take the tightest of the core_clk interface budgets.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "the access request enters core_clk through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.acknowledge"]
reason = "the acknowledge returns to cfg_clk through u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.port_write", "u_register_port.port_address", "u_register_port.port_write_data"]
reason = "held from before the request rises until the returned acknowledge falls, and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
reason = "held while the acknowledge is high, and taken into cfg_rdata on the returned acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through u_reset_sync_core"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through u_reset_sync_cfg"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets high while shifting"

# ports the function leaves unused
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every register is 16 bits wide, and the upper half of a write is ignored"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "every register is 16 bits wide, and the upper half reads as zero"

# the ECO adds and removes cells, and leaves every other cell and the clock tree's cells where they are
[frozen]
start = "$work/results/asap7/refiner/recovered/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_frame_control.weights_written*", "_097347_", "_097337_", "_107912_", "_097346_", "_097345_", "_097344_", "_097343_", "_097342_", "_097341_", "_097340_", "_097339_", "_097338_", "_097360_", "_097350_", "_107913_", "_097359_", "_097358_", "_097357_", "_097356_", "_097355_", "_097354_", "_097353_", "_097352_", "_097351_", "hold21395", "hold21366", "hold21017", "hold21049"]
reason = "the weights_written flop joins a clock leaf and a scan chain, and the gates and hold buffers of the old cones are removed"

# leakage at TT no higher than the recovered block's 1.0897 mW plus the
# new cells' as synthesis maps them (LVT, 0.00004 mW by Liberty), and below the
# closed block's
[[goal]]
figure = "leakage_power_mw"
max = 1.0898
