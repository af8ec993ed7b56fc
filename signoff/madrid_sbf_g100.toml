# The 100 MHz grade, from RTL of its own (g100/rtl) with the function of metal 1.2
include = "signoff/madrid_sbf_g100.limits.toml"
design = "g100/design.json"
patience = 4

[vars]
layout = "build/madrid_sbf_g100"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The functional constraints take the period from CORE_PERIOD where the flow sets it, so the grade's mode sets it
# here too: a make run exports the base's 12.987 ns.
[[mode]]
name = "func"
sdc = ["constraints/g100/func.sdc"]
vars = { CORE_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/g100/shift.sdc"]

# The layout's copy of the SRAM view adds a gate area to each input pin, so that antenna repair protects them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The power goal of the grade (95.0 mW at 10.0 ns) and its die goal are in its limits.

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

# Frames dropped one to six cycles after a pair's first or last bin, where a drop delay one or two cycles off
# changes what the estimator sums or what the solver takes (Madrid-SBF verification, section Drop alignment). The
# alignment assertions stay out of this bench, because the mutants check's build of it could not resolve their
# bind's references from the top into u_estimator and u_solver; make drop-test runs them.
[[extra_bench]]
top = "sbf_drop_tb"
files = ["build/madrid_sbf_g100/src/model/sbf_model_pkg.sv", "build/madrid_sbf_g100/src/tb/sbf_scene_pkg.sv",
         "tests/sbf_drop_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]
