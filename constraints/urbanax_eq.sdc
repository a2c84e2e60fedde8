set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

if {$mode eq "func"} {
  # CORE CLOCK
  create_clock -name core_clk -period 1111.1 [get_ports core_clk]
  set_clock_uncertainty -setup 35 [get_clocks core_clk]
  set_clock_uncertainty -hold 8 [get_clocks core_clk]

  # REGIONAL GATES
  # Each partition clock is named at its gate output so that the partitions
  # can be reported one by one.
  foreach index {0 1 2 3} {
    create_generated_clock -name eq_clk$index -source [get_ports core_clk] -divide_by 1 \
      [get_pins u_clock_reset/u_eq_gate$index/gate_cell/GCLK]
    set_clock_uncertainty -setup 35 [get_clocks eq_clk$index]
    set_clock_uncertainty -hold 8 [get_clocks eq_clk$index]
  }

  # LITE CLOCK
  # The divided clock is created on the test mux after the divider, because a
  # clock on the divider's own output stops the tree builder.
  set lite_mux u_clock_reset/u_lite_mux/mux_cell
  create_generated_clock -name lite_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins $lite_mux/Y]
  # The AXI ports are timed from the forwarded clock at the lite_clk_out pin.
  create_generated_clock -name lite_clk_out -source [get_pins $lite_mux/Y] -divide_by 1 \
    [get_ports lite_clk_out]
  set_clock_uncertainty -setup 70 [get_clocks {lite_clk lite_clk_out}]
  set_clock_uncertainty -hold 8 [get_clocks {lite_clk lite_clk_out}]

  # FRONT-END CLOCK
  create_clock -name dfe_clk -period 16276 [get_ports dfe_clk]
  set_clock_uncertainty -setup 500 [get_clocks dfe_clk]
  set_clock_uncertainty -hold 8 [get_clocks dfe_clk]

  # TEST CONTROLS
  # Function holds every test mux on its functional clock and every gate on
  # its own enable. The flow leaves scan_en free, so that the chains' shift
  # paths are timed on the functional trees and get hold repair.
  set_case_analysis 0 [get_ports test_mode]
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # SCAN CLOCK
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 100 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]

  # TEST CONTROLS
  # Shift selects scan_clk on every tree, forces every gate open and bypasses
  # the reset synchronizers.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]

  # RESETS
  # The test protocol holds every reset port released while the chains
  # shift, so no reset edge reaches a synchronizer's asynchronous pins in
  # this mode. Resets are applied in capture, which is not this mode.
  set_case_analysis 1 [get_ports {core_rst_n lite_rst_n dfe_rst_n}]

  # FORWARDED CLOCK
  # lite_clk_out carries scan_clk in shift, as it carries lite_clk in
  # function, so it is a clock at the pin and not a data output.
  create_generated_clock -name lite_clk_out -source [get_ports scan_clk] -divide_by 1 \
    [get_ports lite_clk_out]
}

# DERATES
# The ring SRAMs have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# DRIVERS AND LOADS
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

proc ports_matching {pattern direction} {
  set found {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

source /opt/signoff/sdc.tcl

if {$mode eq "func"} {
  # FRONT-END PORTS
  set outside [at_mean_arrival dfe_clk]
  set samples [get_ports {dfe_valid dfe_data[*] dfe_carrier[*] dfe_phase[*]}]
  set_input_delay {*}$outside -max 7300 $samples
  set_input_delay {*}$outside -min 1000 $samples

  # SOFT-BIT PORTS
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 400 [get_ports soft_ready]
  set_input_delay {*}$outside -min 0 [get_ports soft_ready]
  set_output_delay {*}$outside -max 400 [ports_matching soft_* output]
  set_output_delay {*}$outside -min 0 [ports_matching soft_* output]

  # SCAN PORTS
  # The chains are idle in function, so their ports get the budget of any
  # other port, a fifth of the period. Chain 4 holds the dfe_clk registers
  # and is timed on that clock, so that it crosses no domain.
  set core_scan_in {}
  set core_scan_out {}
  for {set chain 0} {$chain < 22} {incr chain} {
    if {$chain != 4} {
      lappend core_scan_in [get_ports "scan_in\[$chain\]"]
      lappend core_scan_out [get_ports "scan_out\[$chain\]"]
    }
  }
  set_input_delay {*}$outside -max 223 $core_scan_in
  set_input_delay {*}$outside -min 0 $core_scan_in
  set_output_delay {*}$outside -max 223 $core_scan_out
  set_output_delay {*}$outside -min 0 $core_scan_out
  set dfe_outside [at_mean_arrival dfe_clk]
  set_input_delay {*}$dfe_outside -max 3255 [get_ports {scan_in[4]}]
  set_input_delay {*}$dfe_outside -min 0 [get_ports {scan_in[4]}]
  set_output_delay {*}$dfe_outside -max 3255 [get_ports {scan_out[4]}]
  set_output_delay {*}$dfe_outside -min 0 [get_ports {scan_out[4]}]

  # REGISTER PORTS
  set_input_delay -clock lite_clk_out -max 1000 [ports_matching axi_* input]
  set_input_delay -clock lite_clk_out -min 0 [ports_matching axi_* input]
  set_output_delay -clock lite_clk_out -max 1000 [ports_matching axi_* output]
  set_output_delay -clock lite_clk_out -min 0 [ports_matching axi_* output]

  # RESET PORTS
  # The resets are asserted at any time and released through synchronizers.
  # Each is bounded to one core period on its way to them, with no hold check.
  set resets [get_ports {core_rst_n lite_rst_n dfe_rst_n}]
  set_max_delay 1111 -ignore_clock_latency -from $resets
  set_false_path -hold -from $resets

  # FRONT-END CROSSINGS
  # The FIFO pointers, its words and its clear cross between dfe_clk and
  # core_clk, which are unrelated. Each way is bounded to one core period so
  # that a Gray pointer is never seen two codes apart.
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks dfe_clk] -to [get_clocks core_clk]
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dfe_clk]
  # A FIFO word is written at least two core_clk edges before its write
  # pointer reaches the read side through the synchronizer, and it is read
  # only after that, so it never changes while the core side samples it.
  # Every other crossing ends on a synchronizer. Hold between the two
  # unrelated clocks is therefore not checked.
  set_false_path -hold -from [get_clocks dfe_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dfe_clk]
  # The first stage of each synchronizer may see its input change at any
  # time, so it has no hold check.
  set_false_path -hold -to [get_pins {
    u_dfe_ingest/u_fifo/u_write_pointer_sync/*stage1_reg/D
    u_dfe_ingest/u_fifo/u_read_pointer_sync/*stage1_reg/D
    u_clock_reset/u_fifo_read_reset_sync/stage1_reg/RESETN
    u_clock_reset/u_fifo_read_reset_sync/stage2_reg/SETN
  }]
} else {
  # EVERY PORT ON THE SCAN CLOCK
  set outside [at_mean_arrival scan_clk]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {core_clk dfe_clk test_mode scan_en core_rst_n lite_rst_n dfe_rst_n}} {
      lappend inputs $port
    }
  }
  set_input_delay {*}$outside -max 2000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set outputs {}
  foreach port [all_outputs] {
    if {[get_full_name $port] ne "lite_clk_out"} {
      lappend outputs $port
    }
  }
  set_output_delay {*}$outside -max 2000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
