include = ["signoff/mnd_top.limits.toml", "signoff/mnd_top.bumps.toml"]
design = "designs/mnd_top.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[files]
synth = "build/mnd_top/results/asap7/mnd_top/base/1_2_yosys.v"
odb = "build/mnd_top/results/asap7/mnd_top/base/6_final.odb"
gds = "build/mnd_top/results/asap7/mnd_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mnd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mnd_top.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_ink*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop but the synchronisers becomes a scan flop after synthesis, and the chains are stitched after global placement; the west partitions' scan_in pins then take top flops where the RTL gives them the scan_in ports, and a partition reads scan_in only with scan_en high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through a synchroniser in each clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode takes the core reset from the pin, so that the tester controls it in step with clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["shift"]
reason = "outside pin, asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_reg_core.done_level"]
reason = "four-phase request and done levels of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.req_write", "u_reg_port.req_addr", "u_reg_port.req_wdata", "u_reg_core.done_rdata"]
reason = "request fields and read data, held stable from before their level rises until after it falls"

[[macro]]
name = "mnd_ink"
lef = "build/mnd_ink/results/asap7/mnd_ink/base/mnd_ink.lef"
gds = "build/mnd_ink/results/asap7/mnd_ink/base/6_final.gds"
lib = { slow = "build/mnd_ink/results/asap7/mnd_ink/base/mnd_ink_slow.lib", typical = "build/mnd_ink/results/asap7/mnd_ink/base/mnd_ink_typ.lib", fast = "build/mnd_ink/results/asap7/mnd_ink/base/mnd_ink_fast.lib" }
