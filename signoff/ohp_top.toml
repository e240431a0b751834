include = ["signoff/ohp_top.limits.toml", "signoff/ohp_top.bumps.toml"]
design = "designs/ohp_top.json"
# the shift variant takes its power from the shift workload: -D suffix=-shift -D workload=test=shift -D power_mode=shift
name = "ohp_top$suffix"
patience = 6

[files]
synth = "build/top/results/asap7/ohp_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/ohp_top/base/6_final.odb"
gds = "build/top/results/asap7/ohp_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ohp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ohp_top_shift.sdc"]

[[macro]]
name = "ohp_port"
lef = "build/port/views/ohp_port.lef"
gds = "build/port/results/asap7/ohp_port/base/6_final.gds"
lib = { slow = "build/port/views/ohp_port_slow.lib", typical = "build/port/views/ohp_port_typical.lib", fast = "build/port/views/ohp_port_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
# run-time copy with its supply stripes set back from the pins, made by flow/port/port.mk
lef = "build/port/lef/fakeram7_256x32.lef"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
# run-time copy with its supply stripes set back from the pins, made by flow/port/port.mk
lef = "build/port/lef/fakeram_256x64.lef"
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[sim]
models = ["tb/models/dly_step.v"]

[power]
mode = "$power_mode"
workload = "$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[mutants.keep]]
module = "dly_step"
reason = "the delay steps are chains of kit delay cells whose delays are their function"

[vars]
suffix = ""
workload = "test=workload,seed=1"
power_mode = "func"
