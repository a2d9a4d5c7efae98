include = "signoff/perham_repl_b8_1g.limits.toml"
design = "b8/design_1g.json"

# the derivative with eight count banks at the 1.0 GHz grade: the same netlist, layout and GDS as
# the 893 MHz grade's configuration, with a design file whose core clock is 1.000 ns, so that the
# bench and the power run at this period
[files]
synth = "build/b8/synth/perham_repl_b8.v"
def = "build/b8/final/perham_repl_b8.def"
gds = "build/b8/final/perham_repl_b8.gds"

# The start is release 1.2's final DEF with its DESIGN line set to this block's name (make
# b8-frozen-start), because the check reads the start as a netlist of the block that the design names.
[frozen]
start = "build/b8/frozen/perham_repl_b8.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the constraints at this grade's core period, in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[power]
workload = "test=workload"

# the project's own targets for the derivative: the cell area with the added count banks and the
# speed repair of the 1.0 GHz grade, and the power at the workload with each macro's clock gated by
# its accesses, at this grade's period
[[goal]]
figure = "cell_area_um2"
max = 9900

[[goal]]
figure = "power_mw"
max = 42.0

# a first copy that no longer waits for its set must fail the bench
[[fault]]
name = "first_copy_before_set"
patch = "tests/faults/b8_first_copy_before_set.patch"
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

# The project's own test of the SRAM clock gates with the block idle (make sim-b8-idle-gates), on
# the RTL and both netlists at this grade's period, must fail with count bank 5's and the first
# list level's gate enables held high in the derivative's sources, a mutant that only the power
# figure would show otherwise.
[[fault]]
name = "sram_gate_enable_held"
patch = "tests/faults/b8_idle_gate_held.patch"
command = "make --no-print-directory sim-b8-idle-gates SIM_PERIOD=1.000"
says = "IDLE GATES FAIL"
needs = ["build/b8/synth/perham_repl_b8.v", "build/b8/final/perham_repl_b8.v"]
