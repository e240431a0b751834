# clk_sys
create_clock -name clk_sys -period 968 [get_ports clk_sys]
set_clock_uncertainty -setup 30 [get_clocks clk_sys]
set_clock_uncertainty -hold 10 [get_clocks clk_sys]

# scan_clk and its shift phases
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# the phases at the outputs of the delay steps, each from the phase before it
create_generated_clock -name scan_ph0 -source [get_ports scan_clk] -divide_by 1 \
  [get_pins u_tst_ctrl/u_phase0_buf/Y]
create_generated_clock -name scan_ph1 -source [get_pins u_tst_ctrl/u_phase0_buf/Y] \
  -master_clock scan_ph0 -divide_by 1 [get_pins {u_tst_ctrl/g_step?1?.u_dly_step/u_select_second/Y}]
create_generated_clock -name scan_ph2 -source [get_pins {u_tst_ctrl/g_step?1?.u_dly_step/u_select_second/Y}] \
  -master_clock scan_ph1 -divide_by 1 [get_pins {u_tst_ctrl/g_step?2?.u_dly_step/u_select_second/Y}]
create_generated_clock -name scan_ph3 -source [get_pins {u_tst_ctrl/g_step?2?.u_dly_step/u_select_second/Y}] \
  -master_clock scan_ph2 -divide_by 1 [get_pins {u_tst_ctrl/g_step?3?.u_dly_step/u_select_second/Y}]

set scan_clocks [get_clocks {scan_clk scan_ph0 scan_ph1 scan_ph2 scan_ph3}]
set_clock_uncertainty -setup 100 $scan_clocks
set_clock_uncertainty -hold 10 $scan_clocks

# mode
# The flow repairs both modes at once, so test_mode and scan_en are left free and every
# clock multiplexer passes clk_sys and its phase. The two never run together behind a
# multiplexer, and the bounded crossings at the retiming flops of the functional mode are
# far from binding, so the groups are exclusive here.
set_clock_groups -logically_exclusive -group [get_clocks clk_sys] -group $scan_clocks

# test_mode and scan_en change only while the clocks are stopped, so their fan-out is not timed
set_false_path -from [get_ports {test_mode scan_en}]

# delay step taps
# The flow times SS and FF in one session and the select can hold one value, so it holds
# SS's (0, as sdc/delay_select.tcl gives). Setup at SS then sees the steps that sign-off
# sees, and FF serves only hold, where the flow leaves every crossing between phases to the
# mode SDCs (below). With FF's value the steps at SS would be about 2.6 ns and phase 3 would
# pass the next phase 0 edge. The flow reads a copy of this file, so the value is typed here.
set flow_delay_select 0
foreach port [get_ports {scan_dly_sel[*]}] {
  regexp {\[(\d+)\]$} [get_full_name $port] -> bit
  set_case_analysis [expr {($flow_delay_select >> $bit) & 1}] $port
}

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl
set sys_clock [at_mean_arrival clk_sys]
set scan_clock [at_mean_arrival scan_ph0]

# fec slices, west edge
set fec_inputs [get_ports {fec_p*_data[*] fec_p*_valid[*]}]
set_input_delay {*}$sys_clock -max 528 $fec_inputs
set_input_delay {*}$sys_clock -min 20 $fec_inputs

# demapper, east edge
set dmp_outputs [get_ports {dmp_p*_data[*] dmp_p*_valid[*] dmp_p*_tag[*]}]
set_output_delay {*}$sys_clock -max 578 $dmp_outputs
set_output_delay {*}$sys_clock -min 0 $dmp_outputs

# host stream, west edge at the central channel
set host_inputs [get_ports {host_in_data[*] host_in_valid host_in_last host_out_ready}]
set_input_delay {*}$sys_clock -max 488 $host_inputs
set_input_delay {*}$sys_clock -min 20 $host_inputs

set host_outputs [get_ports {host_in_ready host_out_data[*] host_out_valid host_out_last}]
set_output_delay {*}$sys_clock -max 488 $host_outputs
set_output_delay {*}$sys_clock -min 0 $host_outputs

# scan, at the phase 0 retiming flops beside the pins
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -max 3000 $scan_inputs
set_input_delay {*}$scan_clock -min 20 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -max 3000 $scan_outputs
set_output_delay {*}$scan_clock -min 0 $scan_outputs

# reset
# rst_n is asynchronous and reaches only the reset synchronizer. Its wire is bounded to one
# clk_sys period and has no hold check.
set_max_delay 968 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# functional paths between phases
# As in the shift mode: a path from one phase to a functional D pin on another captures
# nothing in shift and is bounded by one shift period without a hold check. Scan inputs,
# lockup latches, clock-gate enables, the reset synchronizer and the retiming flops keep
# full timing.
#
# Only scan flops are taken. The floorplan swaps the synthesized flops for scan flops,
# and an exception whose endpoints are all removed that way is kept without them, as a
# blanket from its clocks. So there are none before the swap, and the floorplan reads this
# file again after it.
proc functional_endpoints {phase} {
  set registers {}
  foreach register [all_registers -clock scan_ph$phase -edge_triggered] {
    set name [get_property $register full_name]
    if {[string match *u_scan_retime* $name] || [string match *u_sync* $name]} continue
    if {![string match SDFH* [get_property $register ref_name]]} continue
    lappend registers $register
  }
  return [get_pins -of_objects $registers -filter "lib_pin_name == D"]
}

for {set capture 0} {$capture < 4} {incr capture} {
  set endpoints [functional_endpoints $capture]
  if {![llength $endpoints]} continue
  set launch_clocks [get_clocks [lsearch -all -inline -not {scan_ph0 scan_ph1 scan_ph2 scan_ph3} scan_ph$capture]]
  # bounded crossing into this phase from the other three, functional D pins only
  set_max_delay 5000 -ignore_clock_latency -from $launch_clocks -to $endpoints
  set_false_path -hold -from $launch_clocks -to $endpoints
}

# scan crossings between phases
# The flow times both corners in one session, and there a phase's latency through the
# delay-line cascade is taken early from one corner and late from the other. A lockup or
# return crossing between neighbouring phases then reads up to 2.4 ns of hold miss that
# no single corner has (at SS its margin is the low half of scan_clk less one step). The
# flow leaves their hold to the mode SDCs, which are timed one corner at a time, and keeps
# their setup.
proc crossing_endpoints {phase} {
  set registers {}
  foreach register [all_registers -clock scan_ph$phase -edge_triggered] {
    if {[string match *u_scan_retime* [get_property $register full_name]]} { lappend registers $register }
  }
  return [get_pins -of_objects $registers -filter "lib_pin_name == D"]
}

for {set capture 0} {$capture < 4} {incr capture} {
  set endpoints [crossing_endpoints $capture]
  if {![llength $endpoints]} continue
  set launch_clocks [get_clocks [lsearch -all -inline -not {scan_ph0 scan_ph1 scan_ph2 scan_ph3} scan_ph$capture]]
  # retiming flops fed from another phase, flow only
  set_false_path -hold -from $launch_clocks -to $endpoints
}
