# Release 2.2: STATUS.sync_error cleared when the stream restarts, made in metal alone on release 2.1's layout
include = ["signoff/dedispersion_slice.limits.toml", "signoff/dedispersion_slice.power.toml"]
name = "dedispersion_slice-$variant"
design = "eco/sync_clear/design.json"
patience = 3

[vars]
variant = "metal"

[files]
synth = "build/metal/synth.v"
def = "build/metal/final.def"
gds = "build/metal/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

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
from = ["u_crossing.ring_request", "u_crossing.core_ack"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.overflow", "u_copies.map_valid", "u_scheduler.status_locked", "u_scheduler.status_sync_error"]
reason = "status bits read over the ring; each bit is sticky or changes seldom, and bits are independent"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.ring_value", "u_crossing.core_answer"]
reason = "words held stable by the sending side until the toggle handshake completes"

# Release 2.0's targets, set from release 1.1's sign-off power run on its layout (power_mw 80.946, macro_power_mw
# 63.007, so logic 17.940 mW): logic power at most 90% of that, and total power no higher
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 16.146

[[goal]]
figure = "power_mw"
max = 80.946

# The change moves 16 spare and register pins onto 15 nets: 6 new nets of its cone, 6 register outputs that gain a
# spare input, the two tie nets of group g33 and the register's old data net, which loses its load. The count
# is the mapping's (make metal-assign), set before the first route.
[[goal]]
figure = "nets_rerouted"
min = 15
max = 15

# Hand-off abstract of release 2.2: the LEF is release 1.0's, the timing models, spare map and change list its own

[[rebuilt]]
committed = "abstract/dedispersion_slice.lef"
built = "build/metal/handoff/dedispersion_slice.lef"

[[rebuilt]]
committed = "abstract/release_2.2/*.lib"
built = "build/metal/handoff/*.lib"

[[rebuilt]]
committed = "abstract/release_2.2/dedispersion_slice_spare_map.csv"
built = "build/metal/handoff/dedispersion_slice_spare_map.csv"

[[rebuilt]]
committed = "abstract/release_2.2/dedispersion_slice_metal_change.txt"
built = "build/metal/handoff/dedispersion_slice_metal_change.txt"

# Power from the sustained workload, not the mask run that also carries the word
[power]
workload = "test=workload"

# Release 2.1's final layout is the start. The change is in metal alone: every cell stays where it was, the clock
# tree keeps its cells and sinks, and the layers above the change's range keep every wire and via.
[frozen]
start = "build/spare/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "Release 2.2 takes six spare cells of group g33 for the new clear of STATUS.sync_error, so their pins and the changed register's data pin move onto the change's nets, which are routed on M2 to M7 with their pin vias on V1 and M1"
