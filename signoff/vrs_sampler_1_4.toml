include = "signoff/vrs_sampler.limits.toml"
name = "vrs_sampler-1.4"
design = "eco/eco2/design.json"

[vars]
results = "build/rel14/results"
views = "build/rel14/views"
power_corner = "TT"

[files]
synth = "build/eco2/synth/vrs_sampler.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[power]
corner = "$power_corner"

# METAL-ONLY ECO
# Release 1.4 is release 1.3's layout with ECO 2 made in metal alone, from the spares. The change routes on
# M1 to M4, and the five nets that it reads above M4 keep their wires and gain a branch; the layers above M4
# are release 1.3's.
[frozen]
start = "build/rel13/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]

# Bounds from flow/eco2_table.tsv, set before the run: no cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The plan's 170 changed nets: 22 nets of release 1.3 that the patch reads, 2 nets that lose the ready
# registers' D pins, 28 new patch nets, the 58 cut tie nets, and for each of the 30 delay cells the net
# that fed its endpoint and the new one to it. Every other net is held, so no neighbour is counted.
[[goal]]
figure = "nets_rerouted"
max = 170

# Release 1.1's worst hold at FF, which the delay cells restore
[[goal]]
figure = "hold_slack_ns"
min = 0.0093

# Release 1.3's workload took 17,371 cycles. The chip's loop delays each brick's stream by about four cycles
# after its loader starts, and each batch's rays by about two: 12 batches at six cycles
[[goal]]
figure = "bench_cycles"
max = 17443

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/1.4/vrs_sampler.lef"
built = "$views/vrs_sampler.lef"

[[rebuilt]]
committed = "views/1.4/vrs_sampler_ss.lib"
built = "$views/vrs_sampler_ss.lib"

[[rebuilt]]
committed = "views/1.4/vrs_sampler_ff.lib"
built = "$views/vrs_sampler_ff.lib"

[[rebuilt]]
committed = "views/1.4/vrs_sampler_spares.tsv"
built = "$views/vrs_sampler_spares.tsv"

# FAULTS
# The levels test fills the ray queue, the batch FIFO and the skid buffer in turn, behind the chip's
# register stages. Release 1.1's RTL overflows the ray queue; each level raised by one overflows its own store.
[[fault]]
name = "release_1_1_rtl"
build = "cp build/eco1/src/rtl/*.sv build/eco2/src/rtl/"
fails = "bench:run/test=levels"

[[fault]]
name = "ray_queue_level_121"
build = "sed -i 's/QUEUE_LEVEL = 120;/QUEUE_LEVEL = 121;/' build/eco2/src/rtl/vrs_ray_rx.sv"
fails = "bench:run/test=levels"

[[fault]]
name = "batch_fifo_level_1"
build = "sed -i 's/FIFO_LEVEL = 0;/FIFO_LEVEL = 1;/' build/eco2/src/rtl/vrs_ray_rx.sv"
fails = "bench:run/test=levels"

[[fault]]
name = "skid_buffer_level_2"
build = "sed -i 's/<= 4.d1;$/<= 4'\\''d2;/' build/eco2/src/rtl/vrs_brick_rx.sv"
fails = "bench:run/test=levels"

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
