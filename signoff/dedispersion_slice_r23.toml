# Release 2.3: a new layout of release 2.2's function with release 2.3's mends, laid out as release 2.0 and given
# release 2.1's spare cells
include = ["signoff/dedispersion_slice.limits.toml", "signoff/dedispersion_slice.power.toml"]
name = "dedispersion_slice-$variant"
design = "eco/release_2.3/design.json"
patience = 3

[vars]
variant = "r23"

[files]
synth = "build/r23/spare/synth.v"
def = "build/r23/spare/final.def"
gds = "build/r23/spare/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/release_2.3/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/release_2.3/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_ring_n"]
reason = "outside reset pins, asynchronous at the pin, each into its domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_core.pin_sync", "u_reset_sync_ring.pin_sync", "u_reset_sync_smp.pin_sync"]
reason = "a domain's reset state seen by the other side of a crossing, which is held in reset while either side is"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write_pointer.gray", "u_fifo.u_read_pointer.gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_held", "u_fifo.read_held"]
reason = "each FIFO side's hold, seen by the other side before that side returns its pointer to 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.ring_request", "u_crossing.core_ack"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.overflow", "u_copies.map_valid", "u_scheduler.status_locked", "u_scheduler.status_sync_error"]
reason = "status bits read over the ring; each bit is sticky or changes seldom, and bits are independent"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.ring_value", "u_crossing.core_answer"]
reason = "words held stable by the sending side until the toggle handshake completes; no reset changes them while the other side may take them"

# Release 2.0's targets, set from release 1.1's sign-off power run on its layout before the first layout of
# release 2.0 (power_mw 80.946, macro_power_mw 63.007, so logic 17.940 mW): logic power at most 90% of that, and
# total power no higher
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 16.146

[[goal]]
figure = "power_mw"
max = 80.946

# The spare stage routes one net from each tie cell of its groups and nothing else. The count is the spare plan of
# the layout with the macro clock aim of 47 ps (make r23, spare_plan.txt): 62 groups, so 124 tie nets.
[[goal]]
figure = "nets_rerouted"
min = 124
max = 124

# Hand-off abstract of release 2.3: the LEF is release 1.0's, the timing models and spare map its own

[[rebuilt]]
committed = "abstract/dedispersion_slice.lef"
built = "build/r23/spare/handoff/dedispersion_slice.lef"

[[rebuilt]]
committed = "abstract/release_2.3/*.lib"
built = "build/r23/spare/handoff/*.lib"

[[rebuilt]]
committed = "abstract/release_2.3/dedispersion_slice_spare_map.csv"
built = "build/r23/spare/handoff/dedispersion_slice_spare_map.csv"

# Power from the sustained workload, not the mask run that also carries the word
[power]
workload = "test=workload"

# The layout before the spare stage is the start: nothing of it moves or changes but the fill under the spares
[frozen]
start = "build/r23/lowpower/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "Spare cells and their tie cells are added on free sites, inputs tied and outputs open, and drive nothing, so they are new logic by design; every other cell, wire and pin of the layout before them stays"
