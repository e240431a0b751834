include = ["signoff/ohp_top.limits.toml", "signoff/ohp_top.bumps.toml"]
design = "designs/ohp_top.json"
# The shift variant takes its power from the shift workload: -D suffix=-shift
# -D workload=test=shift -D power_mode=shift. Each variant has its own name, so that a pending
# row can name the variant whose drop misses, and each partition counts with the power of the
# partition's run of the same name.
name = "ohp_top$suffix"
# The audit behind clocks, sdc, constrained and exceptions has not ended in a working day on
# this top (runs/29). Patience 3 stops it at three hours, so that a whole run ends within a
# session with the audit failed by its time-out.
patience = 3

[files]
synth = "build/top/results/asap7/ohp_top/$variant/1_2_yosys.v"
odb = "build/top/results/asap7/ohp_top/$variant/6_final.odb"
gds = "build/top/results/asap7/ohp_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ohp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ohp_top_shift.sdc"]

[[macro]]
name = "ohp_port"
lef = "$port_views/ohp_port.lef"
gds = "build/port/results/asap7/ohp_port/$port_variant/6_final.gds"
# the partition's own sign-off in the same workload, whose power each copy counts with
report = "build/signoff/$port_signoff$suffix/report.json"
lib = { slow = "$port_views/ohp_port_slow.lib", typical = "$port_views/ohp_port_typical.lib", fast = "$port_views/ohp_port_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]
# run-time copy that counts no power of its own, made by flow/port/port.mk
lib = "build/port/lib/fakeregfile_64x64.lib"

[[macro]]
name = "fakeram7_256x32"
# run-time copy with its supply stripes set back from the pins, made by flow/port/port.mk
lef = "build/port/lef/fakeram7_256x32.lef"
model = ["tb/macros/fakeram7_256x32.v"]
# run-time copy that counts no power of its own, made by flow/port/port.mk
lib = "build/port/lib/fakeram7_256x32.lib"

[[macro]]
name = "fakeram_256x64"
# run-time copy with its supply stripes set back from the pins, made by flow/port/port.mk
lef = "build/port/lef/fakeram_256x64.lef"
model = ["tb/macros/fakeram_256x64.v"]
# run-time copy that counts no power of its own, made by flow/port/port.mk
lib = "build/port/lib/fakeram_256x64.lib"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["u_tst_ctrl.*.g_lockup.u_lockup.u_latch"]
reason = "the lockup latches of the shift phase plan (Scan hand-off, shift phase plan): each follows an inbound retiming flop and hands the bit to the next, later shift phase; open while its own phase is low"

[[allow]]
what = "unread_input"
names = ["host_in_last"]
reason = "the host stream's last flag only marks packet ends: each 64-bit word is a whole request (opcode, target, address and write data, rtl/host_rx.sv), so the decoder needs no packet boundary"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_tst_ctrl.u_sync_rst.meta", "u_tst_ctrl.u_sync_rst.held"]
modes = ["func"]
reason = "the asynchronous reset reaches only the top's reset synchronizer, which releases it on clk_sys; the partitions and the top's units take the registered reset from it"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out", "u_tst_ctrl.g_seg[*].g_port[*].g_chain[*].u_scan_retime.g_return.g_out[*].d", "u_tst_ctrl.g_seg[*].g_port[*].g_chain[*].u_scan_retime.pin_out"]
reason = "scan path: the last flop of each partition chain feeds the chain's outbound retiming flop on a shift phase, and the top's phase 0 chains end at the scan_out pin; data moves there only in shift, where test_mode puts the chain's flops on a shift phase (Scan hand-off, shift phase plan); in func nothing functional reads the retiming flops or scan_out, and the path has a bounded delay. The top's own chains end at a select on scan_en, which gives their outbound stages the inbound stage in func, so they cross nothing"

[[crossing]]
scheme = "other"
from = ["u_tst_ctrl.g_seg[*].g_port[*].g_chain[*].u_scan_retime.chain_in"]
to = ["u_port*.scan_in"]
reason = "scan path: the inbound retiming of each partition chain feeds the chain's first flop, whose scan input is selected only with scan_en high, in shift; in func scan_en is held low and the input is not read"

[[crossing]]
scheme = "static"
from = ["u_port*.dmp_tag[5]", "u_port*.dmp_tag[6]", "u_port*.dmp_tag[20]"]
reason = "constant outputs of the partition: slice 0 carries slots 0 to 19 and slice 1 slots 20 to 39, so the top two slot bits of slice 0 and the top bit of slice 1 are always zero (listed as constant outputs in the partition's configuration); the partition's timing view gives them no clock arc"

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
# the top's flow variant, and the partition variant and views folder that it was built over
variant = "base"
port_variant = "base"
port_views = "build/port/views"
# the partition's sign-off folder, less the mode's suffix, whose report gives its power
port_signoff = "ohp_port"
suffix = "-func"
workload = "test=workload,seed=1"
power_mode = "func"
