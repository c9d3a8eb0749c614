# The 1.1 GHz grade: release 1.1's function laid out again at 0.909 ns (make g1100-final).
include = "signoff/vrs_sampler_1100.limits.toml"
name = "vrs_sampler_1100"
design = "design_1100.json"

[vars]
results = "build/g1100/results"
views = "build/g1100/views"
power_corner = "TT"

[files]
synth = "$results/1_synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# POWER
# Sign-off judges the drop at the typical corner; -D power_corner=SS gives the slow corner's power and drop.
[power]
corner = "$power_corner"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/1.2/vrs_sampler.lef"
built = "$views/vrs_sampler.lef"

[[rebuilt]]
committed = "views/1.2/vrs_sampler_ss.lib"
built = "$views/vrs_sampler_ss.lib"

[[rebuilt]]
committed = "views/1.2/vrs_sampler_ff.lib"
built = "$views/vrs_sampler_ff.lib"

# RELEASE 1.0 RTL UNDER THE RELEASE 1.1 BENCH
[[fault]]
name = "release_1_0_rtl"
build = "cp rtl/*.sv build/eco1/src/rtl/"
fails = "bench"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/g1100/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g1100/shift.sdc"]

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
