include = "signoff/jmx_top.limits.toml"
design = "design.json"
# The top holds eight routed partitions in its layout, and its decks and
# extraction take several times a partition's time.
patience = 4

[files]
synth = "build/jmx_top/results/asap7/jmx_top/base/1_2_yosys.v"
odb = "build/jmx_top/results/asap7/jmx_top/base/6_final.odb"
gds = "build/jmx_top/results/asap7/jmx_top/base/6_final.gds"

# one constraint file, read once for each mode with SIGNOFF_MODE set
[[mode]]
name = "func"
sdc = ["constraints/jmx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jmx_top.sdc"]

# design.json holds the twelve runs that a bench may have, so the directed
# runs on the ready table's forward bits run the same bench from here
[[extra_bench]]
top = "jmx_tb"
files = ["model/jmx_model.sv", "tb/jmx_stream_pkg.sv", "tb/jmx_tb.sv"]
plusargs = ["+test=forward_entries", "+test=half_line_beats"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "jmx_part"
lef = "build/jmx_top/abstract/jmx_part.lef"
gds = "build/jmx_part/results/asap7/jmx_part/base/6_final.gds"
lib = { slow = "build/jmx_top/abstract/jmx_part_slow.lib", typical = "build/jmx_top/abstract/jmx_part_typical.lib", fast = "build/jmx_top/abstract/jmx_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_part_r3/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and are stitched into the chains by location after global placement, with a lockup latch before the first partition; the RTL runs scan_in[3:0] straight into the partitions, leaves scan_in[7:4] unread and ties scan_out[7:4] low; the first partition's scan_in pins are therefore fed by the entry latches after layout, and with scan_en low they reach only the SI pins of that partition's scan flops, which no register takes, so they are held for the comparison"

[[allow]]
what = "latch"
names = ["g_scan*", "scan_entry_latch_*"]
reason = "lockup latches of the scan chains, open while clk is low, where a chain crosses between the top and a partition"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the slave decodes word addresses, bits 11:2, so the byte offset within a word is not read"

[[allow]]
what = "unread_input"
names = ["axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "the widest writable field is bits 10:0 of MIN_LEN and MAX_LEN, and a write sets whole registers, so write data above bit 10 is not read"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0b00) or, during a core reset, SLVERR (0b10), so bit 0 of each response is always low"
