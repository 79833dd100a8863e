include = "signoff/tdi.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
# The flow's copy of the LEF adds an antenna gate area to each input pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "The SRAM's typical view limits these pins to 0.04 ns of slew, which no cell meets; they are held to the SDC's 0.75 ns."

# budgets that the specification leaves to the block
[[timing.port]]
name = "cfg_error*"
modes = ["func"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops become scan flops during placement and are stitched after the clock tree; the RTL leaves scan_in unread and ties scan_out low until then."

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "flow/scan.tcl places a lockup latch (dlxtn) wherever a scan chain passes from one clock branch to another. Each latch is transparent while the launching flop's clock is low and drives only the scan input of the next flop."

# hand-off views
# make views-copy puts the abstract, the timing models and the constraints in views/.
[[rebuilt]]
committed = "views/tdi.lef"
built = "build/views/handoff/tdi.lef"

[[rebuilt]]
committed = "views/tdi_*.lib"
built = "build/views/handoff/tdi_*.lib"

[[rebuilt]]
committed = "views/tdi_*.sdc"
built = "build/views/handoff/tdi_*.sdc"

# faults that the testbench must catch
# The read engine with load_valid left out of its reset carries a read picked
# at the edge where the reset is asserted through the reset and releases it
# after; the reset run's resets at 24 offsets from the last cell of a TI block
# put the reset on such a pick.
[[fault]]
name = "load_valid_reset"
patch = "tests/faults/load_valid_reset.patch"
fails = "bench:run/test=reset"
