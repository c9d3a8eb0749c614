include = "signoff/vrs_sampler.limits.toml"
name = "vrs_sampler-1.1"
design = "eco/design.json"

[vars]
results = "build/eco1/results"
views = "build/eco1/views"
power_corner = "TT"

[files]
synth = "build/eco1/synth/vrs_sampler.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[power]
corner = "$power_corner"

# ECO
# Release 1.1 is release 1.0's routed layout with the brick-tag patch and the hold round (make eco1).
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_050868_", "_050869_", "_050870_", "_050871_", "_050872_", "_050873_", "_050874_", "_050875_",
  "_050876_", "_050877_", "_050878_", "_050879_", "_050880_", "_050881_", "_050882_", "_050883_",
  "_050884_", "_050885_", "_050886_", "_050887_", "_050888_", "_050889_", "_050890_", "_050891_",
  "_050892_", "_050893_", "_050894_", "_050895_", "_050896_", "_050897_", "_050898_", "_050899_",
  "_050900_", "_050901_", "_050902_", "_050903_", "_050904_", "_050905_", "_050906_", "_050907_",
  "_050908_", "_050909_", "_050910_", "_050911_", "_050912_", "_050913_", "_050914_", "_050915_",
]
reason = "the gates that formed data_q[24:17]'s old input cones, which the patch plan finds dead once the new cones drive those registers"

# Bounds from the patch plan, set before the ECO was run: 48 gates of the new cones, and up to 52 buffers
# for the hold round, which put 47 into the same layout before.
[[goal]]
figure = "cells_added"
max = 100

# The plan's dead cones, exactly
[[goal]]
figure = "cells_removed"
max = 48

# Neither the patch nor the hold round, which may only add buffers, resizes a cell of the release
[[goal]]
figure = "cells_resized"
max = 0

# Cells of the release stay locked while the new ones are legalized
[[goal]]
figure = "cells_moved"
max = 0

# The plan's 169 nets with new or changed pins that stay, about 100 for the hold round, and half as many
# again for neighbours that the router lays anew
[[goal]]
figure = "nets_rerouted"
max = 400

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/1.1/vrs_sampler.lef"
built = "$views/vrs_sampler.lef"

[[rebuilt]]
committed = "views/1.1/vrs_sampler_ss.lib"
built = "$views/vrs_sampler_ss.lib"

[[rebuilt]]
committed = "views/1.1/vrs_sampler_ff.lib"
built = "$views/vrs_sampler_ff.lib"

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
