include = "signoff/madrid_sbf.limits.toml"
design = "eco/metal_design.json"
patience = 4

[vars]
eco = "build/madrid_sbf_eco"
layout = "build/madrid_sbf_metal"

# The change of function makes the patched RTL, synthesized anew, the reference.
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[power]
workload = "test=workload +period_ns=12.5"

# Only met1 to met4 and their vias may change: the cells, fill, pins and the power grid above stay.
[frozen]
start = "$eco/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]

[[goal]]
figure = "period_ns"
max = 12.5

[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "touched_instances"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are inserted in the layout after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch of chain 7 between the reg_clk flops and the core_clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_level", "u_regfile.resp_level"]
reason = "four-phase request and response levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_addr", "u_regport.held_write", "u_regport.held_wdata"]
reason = "held in reg_clk flops from the request until the response; the core samples them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.core_rdata"]
reason = "held in the core while the response is high; captured only after the synchronized response rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asynchronous register-port reset, released through its own reset synchronizer on reg_clk and taken by the core through a two-flop synchronizer in both edges"

[[timing.macro_pin]]
name = ["u_store.u_sram*.u_macro/addr0*", "u_store.u_sram*.u_macro/wmask0*"]
reason = "the SRAM view was characterized only up to 40 ps of input slew and sets that as the pins' limit, which no cell meets from the channel; each address pin has its own driver beside it, and the layout holds these pins to 0.1 ns (measured by the flow's own check)"
