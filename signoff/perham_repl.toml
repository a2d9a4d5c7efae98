include = "signoff/perham_repl.limits.toml"
design = "design.json"

# release 1.8: release 1.6's RTL with a walk's first copy held for exactly its own set, laid out anew
[files]
synth = "build/base18/synth/perham_repl.v"
def = "build/base18/final/perham_repl.def"
gds = "build/base18/final/perham_repl.gds"

# release 1.2's final DEF, whose ports, pins and outline the new layout keeps
[frozen]
start = "build/flow/final/perham_repl.def"
keep = ["ports", "pins", "pin_order", "outline"]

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

# the project's own target: the cell area of release 1.1
[[goal]]
figure = "cell_area_um2"
max = 8800

# the freed-pointer output stage without its bypass term must fail the latency run's burst case
[[fault]]
name = "take_bypass_held"
patch = "tests/faults/base18_take_bypass_held.patch"
fails = "bench"

# a first copy that no longer waits for its set must fail the bench
[[fault]]
name = "first_copy_before_set"
patch = "tests/faults/base18_first_copy_before_set.patch"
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
