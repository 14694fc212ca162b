include = "signoff/cde_top.limits.toml"
design = "designs/cde_top.json"

# The ECO is proved against the routed base netlist, which already holds the scan chains.
[files]
synth = "build/cde_top/final.v"
odb = "build/cde_top_eco/final.odb"
gds = "build/cde_top_eco/final.gds"

# The ingress beat format marks these bits zero, and the block ignores them.
[[allow]]
what = "unread_input"
names = ["in_data[114]", "in_data[115]", "in_data[116]", "in_data[117]", "in_data[118]", "in_data[119]", "in_data[120]", "in_data[121]", "in_data[122]", "in_data[123]", "in_data[124]", "in_data[125]", "in_data[93]", "in_data[94]", "in_data[95]"]
reason = "bits 125 to 114 and 95 to 93 of an ingress beat are zero in every kind of beat, and the block does not check them"

[[mode]]
name = "func"
sdc = ["eco/cde_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/cde_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# The ECO slice, with its own sign-off run
[[macro]]
name = "cde_slice"
lef = "build/cde_slice_eco/views/cde_slice.lef"
gds = "build/cde_slice_eco/final.gds"
lib = { slow = "build/cde_slice_eco/views/cde_slice_slow.lib", typical = "build/cde_slice_eco/views/cde_slice_typical.lib", fast = "build/cde_slice_eco/views/cde_slice_fast.lib" }
report = "build/signoff/cde_slice_eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan chains are stitched on the placed database, and the frozen netlist that the ECO is proved against already holds them"

# Scan ports in functional mode: 40% of the core period each way, as at the slice boundary
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3772]
output_ns = [0.0, 0.3772]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clock, reset and test pins in functional mode take the same driver and load as the data ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan shift keeps the functional port budgets at its 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Time-of-day handshake and reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["time_of_day_sync.request", "time_of_day_sync.acknowledge"]
reason = "toggle flags of the time-of-day handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["time_of_day_sync.snapshot"]
reason = "the snapshot is held on ts_clk until the acknowledge, and the core side loads it only after the synchronized request toggles"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["reset.core_sync.first"]
modes = ["func"]
reason = "asynchronous core reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ts_rst_n"]
to = ["reset.ts_sync.first"]
modes = ["func"]
reason = "asynchronous time-of-day reset pin into its two-flop synchronizer"

# Every signal layer is routed again. M8 and M9 carry only the power grid, which stays as it is.
[frozen]
start = "build/cde_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["V7", "M8", "V8", "M9"]

# Stepping B budget: 3% of the base's 26,743 placed cells, taps and macros aside (top build of flow f0be2bd)
[[goal]]
figure = "cells_added"
max = 802

[[goal]]
figure = "cells_resized"
max = 802

[[goal]]
figure = "cells_moved"
max = 802

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 802
