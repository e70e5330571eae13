include = "signoff/granville_trq.limits.toml"
design = "eco/design.json"

# Each tool's time-out times three. On the build machine of run r14 the
# detailed route took 3.95 h against 48 min for run r09 at the same eight
# threads, and one drc draw took about 25 min alone.
patience = 3

[files]
synth = "build/granville_trq_eco/1_synth.v"
odb = "build/granville_trq_eco/final.odb"
gds = "build/granville_trq_eco/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/granville_trq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/granville_trq.shift.sdc"]

# The reset bypass of scan mode is checked in shift by its own entry.
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so the tester drives the resets straight to the flip-flops and holds them still while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset is asserted and released through a two-flop trq_reset_sync in every clock that it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_level_q", "u_bridge.acknowledge_level_q"]
reason = "four-phase request and acknowledge levels of the APB bridge, each carried by a trq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_write*", "u_bridge.request_address", "u_bridge.request_wdata", "u_bridge.acknowledge_error_q", "u_bridge.acknowledge_rdata_q"]
reason = "address, write flag and data (port_p*_q in the RTL, named after the ports that they drive in the netlist) and the read data and error flag are held beside the request or acknowledge level from before it rises until after it falls, and are taken only once that level has passed its synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into chains after global placement, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset in bits 1:0 of the APB address is ignored"

# Bumps of a flip-chip array on the M9 straps: each rail on a 50 um grid,
# the two rails offset by 25 um in both directions
[power]
sources.VDD = [["M9", 38.58, 25.0], ["M9", 38.58, 75.0], ["M9", 38.58, 125.0], ["M9", 88.58, 25.0], ["M9", 88.58, 75.0], ["M9", 88.58, 125.0], ["M9", 138.58, 25.0], ["M9", 138.58, 75.0], ["M9", 138.58, 125.0], ["M9", 188.58, 25.0], ["M9", 188.58, 75.0], ["M9", 188.58, 125.0]]
sources.VSS = [["M9", 13.58, 50.0], ["M9", 13.58, 100.0], ["M9", 13.58, 150.0], ["M9", 63.58, 50.0], ["M9", 63.58, 100.0], ["M9", 63.58, 150.0], ["M9", 113.58, 50.0], ["M9", 113.58, 100.0], ["M9", 113.58, 150.0], ["M9", 163.58, 50.0], ["M9", 163.58, 100.0], ["M9", 163.58, 150.0], ["M9", 213.58, 50.0], ["M9", 213.58, 100.0], ["M9", 213.58, 150.0]]

# The bench again with its clock-gate and RAM-enable probes bound to the gate
# cell and the RAM macro: in the idle run every coarse gate's enable must be
# low, and with no group held only a rate-table command may enable a RAM.
[[extra_bench]]
top = "granville_trq_tb"
files = ["build/granville_trq_eco/src/tb/trq_ref_pkg.sv", "build/granville_trq_eco/src/tb/granville_trq_tb.sv", "build/granville_trq_eco/src/tb/trq_cell_probes.sv"]
plusargs = ["+test=idle +probes", "+test=tables +probes"]

# Release 1.2 is an ECO of release 1.1's final database. Fill is taken out
# where new cells go and put back around them; the frozen check counts no
# fill cell, so it needs no exception.
[frozen]
start = "build/granville_trq/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO bounds from the netlist change's own list (eco/expected.toml): 57
# cells and 153 routed nets (run r27's trial), with up to 40 hold and slew
# cells of the timing ECO and 60 nets of its repair and the checker passes
[[goal]]
figure = "cells_added"
max = 97

[[goal]]
figure = "nets_rerouted"
max = 213
