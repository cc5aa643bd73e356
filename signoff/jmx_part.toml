include = "signoff/jmx_part.limits.toml"
design = "designs/jmx_part.json"

[files]
synth = "build/jmx_part/results/asap7/jmx_part/base/1_2_yosys.v"
odb = "build/jmx_part/results/asap7/jmx_part/base/6_final.odb"
gds = "build/jmx_part/results/asap7/jmx_part/base/6_final.gds"

# one constraint file, read once for each mode with SIGNOFF_MODE set
[[mode]]
name = "func"
sdc = ["constraints/jmx_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jmx_part.sdc"]

# port budgets from the published latency, derived in the specification
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.345]
output_ns = [-0.016, 0.305]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# test inputs change as early as 15 ps
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.015, 0.345]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.015, 0.345]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.015, 0.345]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.05, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# test inputs change at the clock arrival while the chains shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan, and the four chains are stitched by location after global placement, scan_in[i] to scan_out[i]; the RTL leaves scan_in unread and ties scan_out low, and with scan_en held low the netlist does the same"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no divided clock, and the port keeps its test interface the same as the top's"
