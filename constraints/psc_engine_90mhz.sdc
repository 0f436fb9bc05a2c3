# MODE
# Sign-off names the mode. The flow runs without one: scan_en and test_mode
# stay free there, so shift paths get their hold repair at the func period.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set period 11.111
if {$mode eq "shift"} {
    set period 40.0
}

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODES
# Functional mode: the scan muxes select D and the clock gates and resets
# follow their functional enables.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
# Shift mode: every scan flop loads SCD, every clock gate is open and every
# asynchronous reset is held inactive.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# PORT GROUPS
set pixel_outputs [get_ports {pix_csb0 pix_web0 pix_wmask0[*] pix_addr0[*] pix_din0[*] pix_csb1 pix_addr1[*]}]
set pixel_inputs [get_ports {pix_dout1[*]}]
set reset_input [get_ports rst_n]
set test_inputs [get_ports {scan_en test_mode}]
set data_inputs [get_ports {scan_in[*] desc_valid desc_tile[*] desc_buffer desc_full desc_mask[*] desc_elapsed[*]
    desc_step[*] desc_count0[*] desc_count1[*] desc_alarm_level[*] entry_valid entry_data[*]
    fb_req_ready fb_rsp_valid fb_rsp_rdata[*]}]
set data_outputs [get_ports {scan_out[*] desc_ready entry_ready done_valid done_buffer done_tile[*]
    fb_req_valid fb_req_write fb_req_buffer fb_req_word fb_req_beat[*] fb_req_wdata[*] fb_rsp_credit}]

# DRIVERS AND LOADS
# Views for the top are written with SDC_NO_DRIVERS set, because a driving
# cell of the slow library would be counted into every arc of every corner.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [concat $reset_input $test_inputs $data_inputs]
    # Stands in for the SRAM's read port, which settles within 16 ps.
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_8 -pin X $pixel_inputs
}
set_load 0.010 $data_outputs
set_load 0.020 $pixel_outputs

# Leave slew for the top's wire to the SRAM pins, which are held to 0.5 ns.
set_max_transition 0.30 $pixel_outputs
# The SRAM's read port can drive 27 fF, wire at the top included.
set_max_capacitance 0.010 $pixel_inputs

# PORT BUDGETS
# A top-to-partition register path gives 40% of the period to each side and
# 20% to wire and skew. Inputs arrive at 60% and outputs leave by 40%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set arrival [expr {0.6 * $period}]
set_input_delay {*}$outside -max $arrival $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $arrival $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# The top registers rst_n once more right beside the partition, with no logic
# behind that register, so it arrives by 20% of the period. The rest of the
# period is left to the reset tree and the recovery checks of every flop.
set_input_delay {*}$outside -max [expr {0.2 * $period}] $reset_input
set_input_delay {*}$outside -min 0.0 $reset_input

# scan_en and test_mode change only between test patterns. Sign-off holds
# them by case analysis; the flow leaves them untimed.
if {$mode ne "flow"} {
    set_input_delay {*}$outside -max $arrival $test_inputs
    set_input_delay {*}$outside -min 0.0 $test_inputs
}

# The pixel SRAM sits next to the partition and registers its inputs, so the
# budget is the top's wire and skew (20%) and 0.15 ns for the SRAM's setup
# (0.103 ns typical, derated by 10% and rounded up).
set_output_delay {*}$outside -max [expr {0.2 * $period + 0.15}] $pixel_outputs
set_output_delay {*}$outside -min 0.0 $pixel_outputs

# Read data leaves the SRAM after the falling edge and is captured at the next
# rising edge, a half-cycle path. It is due 1.75 ns after the falling edge
# (7.306 ns after the rising edge at 90 MHz) and holds at least 0.3 ns.
set_input_delay {*}$outside -clock_fall -max 1.75 $pixel_inputs
set_input_delay {*}$outside -clock_fall -min 0.30 $pixel_inputs

# The SRAM's output changes again shortly after its own rising edge. The top's
# tree clocks each pixel SRAM with the partition's registers, and the read
# clock came at most 0.143 ns before their mean arrival at ff (release 1.2's
# layout, run G1). Hold is also checked against a change 0.30 ns before the
# mean arrival, which leaves room for a new tree; the flat SRAM read hold
# check judges the result.
set_input_delay {*}$outside -min -0.30 -add_delay $pixel_inputs
