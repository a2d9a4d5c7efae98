include = "signoff/perham_repl.limits.toml"
design = "eco/design_eco2.json"

# release 1.6: the patched RTL and testbench, their synthesis, and release 1.2.1's layout changed in metal
[files]
synth = "build/eco2/synth/perham_repl.v"
def = "build/eco2/final/perham_repl.def"
gds = "build/eco2/final/perham_repl.gds"

[frozen]
start = "build/eco/final/perham_repl.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[power]
workload = "test=workload"

# the project's own targets: the cell area of release 1.1, and a change in metal alone
[[goal]]
figure = "cell_area_um2"
max = 8800

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# the output stage without its new term must fail the latency run's directed case
[[fault]]
name = "take_bypass_held"
patch = "tests/faults/eco2_take_bypass_held.patch"
fails = "bench"

# resets and the APB request handshake

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "each raw reset reaches only the reset synchronizers of both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_apb_regs.ack"]
reason = "four-phase request and acknowledge levels, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_addr", "u_apb_bridge.req_write", "u_apb_bridge.req_wdata", "u_apb_bridge.req_wide"]
reason = "the request payload is held from before the request rises until the acknowledge has returned"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ack_rdata", "u_apb_regs.ack_err"]
reason = "read data and error are held while the acknowledge is high"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains are stitched after global placement and again after the clock tree"
