# Release 1.1: the per-subband output mask, an ECO on release 1.0's routed database
include = ["signoff/dedispersion_slice.limits.toml", "signoff/dedispersion_slice.power.toml",
    "signoff/dedispersion_slice_mask.frozen.toml"]
name = "dedispersion_slice-$variant"
design = "eco/design.json"
patience = 3

[vars]
variant = "mask"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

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

# Clock-domain crossings, as in release 1.0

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

# The ECO's own targets, set before the first ECO run from the synthesized size of the patch as it then stood:
# its cones held 853 cells and it added 18 registers, so the ECO may add at most those 871 cells and 10% for
# repair, and move no cell of release 1.0. The committed patch synthesizes to 866 cone cells; the bounds were
# not moved.
[[goal]]
figure = "cells_added"
max = 958

[[goal]]
figure = "cells_moved"
max = 0

# Hand-off abstract of release 1.1: the LEF is release 1.0's, the timing models are its own

[[rebuilt]]
committed = "abstract/dedispersion_slice.lef"
built = "build/eco/handoff/dedispersion_slice.lef"

[[rebuilt]]
committed = "abstract/release_1.1/*.lib"
built = "build/eco/handoff/*.lib"

# Power from the sustained workload, not the mask run that also carries the word
[power]
workload = "test=workload"
