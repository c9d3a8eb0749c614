# Release 2.1: the column slot's part with ECO 4, release 2.0's layout flow on the patched RTL (make signoff-2.1).
include = "signoff/vrs_sampler.limits.toml"
name = "vrs_sampler-2.1"
design = "eco/eco4/design.json"

[vars]
results = "build/rel21/eco-results"
views = "build/rel21/eco-views"
power_corner = "TT"

[files]
synth = "build/rel21/synth/vrs_sampler.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# POWER
# Sign-off judges the drop at the typical corner; -D power_corner=SS gives the slow corner's power and drop.
[power]
corner = "$power_corner"

# OUTLINE AND PINS
# The chip takes release 2.1 in release 2.0's place, so the ports, their pins, their order and the outline are
# release 2.0's placement's. Everything inside the outline is laid out anew.
[frozen]
start = "build/rel20/detailed/vrs_sampler.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 is a new layout of release 2.0's function with ECO 4 inside release 2.0's abstract"

# GOALS, SET BEFORE THE RUN
# Setup at SS in both modes, with the part's uncertainty and derates
[[goal]]
figure = "setup_slack_ns"
min = 0.0

# Release 1.1's +9.3 ps at FF on the final extraction is the part's floor (release 2.0: +14.2 ps).
[[goal]]
figure = "hold_slack_ns"
min = 0.0093

# The part's power since release 1.5, which took 51.2 mW at TT on the workload (runs 028 and 029)
[[goal]]
figure = "power_mw"
max = 54.0

# The block's share of the 3% on each rail in the column slot: 2.15% at TT and 2.48% at SS, as in the strip
# (integration notes); release 1.5 dropped 1.20% at TT.
[[goal]]
figure = "ir_drop_pct"
max = 2.15

# Release 2.0's workload took 17,411 cycles; the workload holds no stray eob, so ECO 4 changes no cycle.
[[goal]]
figure = "bench_cycles"
min = 17411
max = 17411

# HAND-OFF VIEWS
# The abstract is release 2.0's, so that the chip takes release 2.1 in its place.
[[rebuilt]]
committed = "views/2.0/vrs_sampler.lef"
built = "$views/vrs_sampler.lef"

[[rebuilt]]
committed = "views/2.1/vrs_sampler.lef"
built = "$views/vrs_sampler.lef"

[[rebuilt]]
committed = "views/2.1/vrs_sampler_ss.lib"
built = "$views/vrs_sampler_ss.lib"

[[rebuilt]]
committed = "views/2.1/vrs_sampler_ff.lib"
built = "$views/vrs_sampler_ff.lib"

[[rebuilt]]
committed = "views/2.1/vrs_sampler_spares.tsv"
built = "$views/vrs_sampler_spares.tsv"

# FAULTS
# A bank's macro clock gate that takes its enable a cycle late stops the clock on the edge where the macro
# first samples its enable high: the bank's gate assertion fails in the workload.
[[fault]]
name = "bank_gate_enable_late"
build = "sed -i -e 's/^  logic mem_clk;$/  logic mem_clk;\\n  logic access_late;\\n  always_ff @(posedge clk) access_late <= access_q;/' -e 's/[.]enable  (access_q),/.enable  (access_late),/' build/rel16/src/rtl/vrs_ram_bank.sv"
fails = "bench:run/test=workload"

# A register file's read clock gate that takes its enable a cycle late
[[fault]]
name = "regfile_read_gate_enable_late"
build = "sed -i -e 's/^  logic read_clk;$/  logic read_clk;\\n  logic read_late;\\n  always_ff @(posedge clk) read_late <= read_en_q;/' -e 's/[.]enable  (read_en_q),/.enable  (read_late),/' build/rel16/src/rtl/vrs_regfile.sv"
fails = "bench:run/test=workload"

# A brick receiver that ends a batch on eob alone, as release 1.5's did, takes the stray eob words of the
# brick_eob case as batch ends. The bench's twelve runs are the most that sign-off takes, so the errors run
# plays that case after its own.
[[fault]]
name = "brick_end_on_eob_alone"
build = "sed -i -e 's/^  assign in_end = in_eob && in_eop;$/  assign in_end = in_eob;/' build/rel16/src/rtl/vrs_brick_rx.sv"
fails = "bench:run/test=errors"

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
