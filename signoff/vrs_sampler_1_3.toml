include = "signoff/vrs_sampler.limits.toml"
name = "vrs_sampler-1.3"
design = "eco/design.json"

[vars]
results = "build/rel13/results"
views = "build/rel13/views"
power_corner = "TT"

[files]
synth = "build/eco1/synth/vrs_sampler.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[power]
corner = "$power_corner"

# SPARES
# Release 1.3 is release 1.1's routed layout with spare cells added (make spares). The spares and their tie
# cells take the prefix spare_, which no cell of release 1.1 matches.
[frozen]
start = "build/eco1/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare cells and their tie cells are new cells, and each spare flop is a new register and a new sink on a clk leaf net"

# Bounds from flow/spare_plan.tsv, set before the stage was run: 807 spares and a tie cell for each
[[goal]]
figure = "cells_added"
max = 1614

# Nothing of release 1.1 is removed, resized or moved: its cells are locked while the spares are legalized
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The plan's 807 tie nets and 18 clock leaf nets that gain a spare flop, and half as many again for
# neighbours that the router lays anew
[[goal]]
figure = "nets_rerouted"
max = 1238

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/1.3/vrs_sampler.lef"
built = "$views/vrs_sampler.lef"

[[rebuilt]]
committed = "views/1.3/vrs_sampler_ss.lib"
built = "$views/vrs_sampler_ss.lib"

[[rebuilt]]
committed = "views/1.3/vrs_sampler_ff.lib"
built = "$views/vrs_sampler_ff.lib"

[[rebuilt]]
committed = "views/1.3/vrs_sampler_spares.tsv"
built = "$views/vrs_sampler_spares.tsv"

# RELEASE 1.0 RTL UNDER THE NEW BENCH
[[fault]]
name = "release_1_0_rtl"
build = "cp rtl/*.sv build/eco1/src/rtl/"
fails = "bench"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan mode takes both resets straight from their ports, past the synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "cluster and fabric resets, asynchronous at the port, both edges through two flops of each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.req_toggle"]
reason = "request toggle of the register handshake, fabric to core"

[[crossing]]
scheme = "qualified"
from = ["u_fabric.word_q", "u_fabric.wdata_q", "u_fabric.req_write"]
reason = "register address, write data and direction, held while the request toggle crosses"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.ack_toggle", "u_core_regs.done_toggle", "u_core_regs.err_flags"]
reason = "answer toggle, batch-done toggle and the independent sticky error levels, core to fabric"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ack_rdata"]
reason = "read data, held by the core while the answer toggle crosses"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hsize", "hburst", "hprot", "htrans[0]", "haddr[1]", "haddr[0]"]
reason = "every access is a 32-bit word access, so size, burst, protection, the byte address and the SEQ/NONSEQ distinction are not used"

[[allow]]
what = "unread_input"
names = ["hwdata[7]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register holds these write-data bits"

[[allow]]
what = "constant_output"
names = ["smp_data[63]", "smp_data[62]"]
reason = "reserved bits of the sample word, zero by the interface"
