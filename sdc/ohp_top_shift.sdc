# clk_sys
# stopped in shift, where every clock multiplexer selects a phase and keeps it off the registers
create_clock -name clk_sys -period 968 [get_ports clk_sys]
set_clock_uncertainty -setup 30 [get_clocks clk_sys]
set_clock_uncertainty -hold 10 [get_clocks clk_sys]

# scan_clk and its shift phases
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# The phases are generated at the output of each delay step in tst_ctrl, each from the phase
# before it, so that a crossing between neighbouring phases differs by a single step.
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
# test_mode high selects phase k at the multiplexers of segment k and phase 0 at the
# central one, and holds the synchronized reset inactive; scan_en high selects every
# scan input and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# delay step taps
# the delay select is static in test and held at the value of the corner being timed
# (sdc/delay_select.tcl)
source [file join [file dirname [info script]] delay_select.tcl]
hold_delay_select $::env(SIGNOFF_CORNER)

# test_mode high holds each clock multiplexer's inverted select low, so only the phase
# passes; the clk_sys leg is disabled (sdc/clock_mux_legs.tcl)
source [file join [file dirname [info script]] clock_mux_legs.tcl]
disable_unselected_clock_legs inverted

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the macros have a typical view only, so their delays carry a wider derate
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# every port at the scan budget of 2.0 ns inside, against the phase of its registers
source /opt/signoff/sdc.tcl
for {set phase 0} {$phase < 4} {incr phase} {
  set phase_clock($phase) [at_mean_arrival scan_ph$phase]
}

# fec slices and demapper, on the phase of their partition
for {set port 0} {$port < 8} {incr port} {
  set inputs [get_ports "fec_p${port}_data[*] fec_p${port}_valid[*]"]
  set_input_delay {*}$phase_clock([expr {$port / 2}]) -max 3000 $inputs
  set_input_delay {*}$phase_clock([expr {$port / 2}]) -min 20 $inputs

  set outputs [get_ports "dmp_p${port}_data[*] dmp_p${port}_valid[*] dmp_p${port}_tag[*]"]
  set_output_delay {*}$phase_clock([expr {$port / 2}]) -max 3000 $outputs
  set_output_delay {*}$phase_clock([expr {$port / 2}]) -min 0 $outputs
}

# host stream and scan, on phase 0
set central_inputs [get_ports {host_in_data[*] host_in_valid host_in_last host_out_ready scan_in[*] scan_en test_mode scan_dly_sel[*]}]
set_input_delay {*}$phase_clock(0) -max 3000 $central_inputs
set_input_delay {*}$phase_clock(0) -min 20 $central_inputs

set central_outputs [get_ports {host_in_ready host_out_data[*] host_out_valid host_out_last scan_out[*]}]
set_output_delay {*}$phase_clock(0) -max 3000 $central_outputs
set_output_delay {*}$phase_clock(0) -min 0 $central_outputs

# reset
# rst_n is asynchronous and reaches only the reset synchronizer. Its wire is bounded to one
# clk_sys period and has no hold check.
set_max_delay 968 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# functional paths between phases
# Paths from one phase to a functional D pin on another are built for one clk_sys cycle
# and capture nothing in shift, since scan_en selects the scan input. They cannot meet
# hold here and setup in func at once, so each is bounded by one shift period and has no
# hold check. Scan inputs, lockup latches, clock-gate enables, the reset synchronizer and
# the scan retiming flops are left out and keep full timing. The partitions' inputs all
# come from registers of their own segment, so none of them ends such a path.
# Each phase is made from the one before, so all_registers of a phase also returns the
# registers of every later phase. A phase's own registers are those that the next phase does
# not reach. Without that, flat timing of the partitions' registers put the fec inputs of
# u_port6 and u_port7 under the bound (-3,026.9 ps at SS, t24), and paths inside one later
# phase lost their hold check.
proc functional_endpoints {phase} {
  set later [dict create]
  if {$phase < 3} {
    foreach register [all_registers -clock scan_ph[expr {$phase + 1}] -edge_triggered] {
      dict set later [get_property $register full_name] 1
    }
  }
  set registers {}
  foreach register [all_registers -clock scan_ph$phase -edge_triggered] {
    set name [get_property $register full_name]
    if {[dict exists $later $name]} continue
    if {[string match *u_scan_retime* $name] || [string match *u_sync* $name]} continue
    lappend registers $register
  }
  return [get_pins -of_objects $registers -filter "lib_pin_name == D"]
}

for {set capture 0} {$capture < 4} {incr capture} {
  set endpoints [functional_endpoints $capture]
  set launch_clocks [get_clocks [lsearch -all -inline -not {scan_ph0 scan_ph1 scan_ph2 scan_ph3} scan_ph$capture]]
  # bounded crossing into this phase from the other three, functional D pins only
  set_max_delay 5000 -ignore_clock_latency -from $launch_clocks -to $endpoints
  set_false_path -hold -from $launch_clocks -to $endpoints
}
