# MODE
# Sign-off names the mode. The flow runs without one: scan_en and test_mode
# stay free there, so shift paths get their hold repair at the func periods.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set core_period 11.111
set fabric_period 20.0
if {$mode eq "shift"} {
    set core_period 40.0
    set fabric_period 40.0
}

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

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
set spoke_inputs [get_ports {spoke_valid spoke_first spoke_last spoke_data[*]}]
set spoke_outputs [get_ports spoke_ready]
set fb_inputs [get_ports {fb_req_ready fb_rsp_valid fb_rsp_rdata[*]}]
set fb_outputs [get_ports {fb_req_valid fb_req_write fb_req_addr[*] fb_req_wdata[*] fb_rsp_ready}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set test_inputs [get_ports {scan_en test_mode}]
# Chains 0 to 19 run on clk (16 in the partitions, 4 in the core), chain 20
# on hclk (the fabric).
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set fabric_scan_input [get_ports {scan_in[20]}]
set fabric_scan_output [get_ports {scan_out[20]}]

# DRIVERS AND LOADS
# Views and models are made with SDC_NO_DRIVERS set, because a driving cell
# of the slow library would be counted into every arc of every corner.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# SLEW
# The SRAMs' Liberty limits address and mask pins to 0.04 ns, the last index
# of its own tables, which no cell meets; the flow reads copies without it.
# Their setup and hold tables are flat over that range, so the pins are held
# to 0.5 ns, the limit the same view sets on the macros' other inputs. The
# timer takes no limit on a pin, so it is set on the whole design.
set_max_transition 0.5 [current_design]

# PARTITION TIES
# Each partition ties pix_web0 low, since port 0 of its pixel SRAM only
# writes, so its timing view gives the pin no arc. Held at 0 here, the
# SRAMs' web0 pins are constant rather than unconstrained endpoints.
set_case_analysis 0 [get_pins u_engine*/pix_web0]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# The parts across the spoke, frame-buffer and AHB ports keep their own
# delays whatever our clock, so the functional budgets are absolute. Shift
# mode keeps the budgets of release 1.2 on its 40 ns period, their share of
# 12.5 and 20 ns.
if {$mode eq "shift"} {
    set spoke_budget [expr {4.4 * 40.0 / 12.5}]
    set fb_budget [expr {6.5 * 40.0 / 12.5}]
    set ahb_budget [expr {9.0 * 40.0 / 20.0}]
    set irq_budget [expr {8.0 * 40.0 / 20.0}]
} else {
    set spoke_budget 4.4
    set fb_budget 6.5
    set ahb_budget 9.0
    set irq_budget 8.0
}

set_input_delay {*}$core -max $spoke_budget $spoke_inputs
set_input_delay {*}$core -min 0.0 $spoke_inputs
set_output_delay {*}$core -max $spoke_budget $spoke_outputs
set_output_delay {*}$core -min 0.0 $spoke_outputs

set_input_delay {*}$core -max $fb_budget $fb_inputs
set_input_delay {*}$core -min 0.0 $fb_inputs
set_output_delay {*}$core -max $fb_budget $fb_outputs
set_output_delay {*}$core -min 0.0 $fb_outputs

set_input_delay {*}$fabric -max $ahb_budget [concat $ahb_inputs [get_ports hresetn]]
set_input_delay {*}$fabric -min 0.0 [concat $ahb_inputs [get_ports hresetn]]
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs
set_output_delay {*}$fabric -max $irq_budget [get_ports irq]
set_output_delay {*}$fabric -min 0.0 [get_ports irq]

# The tester drives and samples the chains with a quarter of the period each.
set_input_delay {*}$core -max [expr {0.25 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.25 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric -max [expr {0.25 * $fabric_period}] $fabric_scan_input
set_input_delay {*}$fabric -min 0.0 $fabric_scan_input
set_output_delay {*}$fabric -max [expr {0.25 * $fabric_period}] $fabric_scan_output
set_output_delay {*}$fabric -min 0.0 $fabric_scan_output

# scan_en and test_mode change only between test patterns. Sign-off holds
# them by case analysis; the flow leaves them untimed.
if {$mode ne "flow"} {
    set_input_delay {*}$core -max [expr {0.25 * $core_period}] $test_inputs
    set_input_delay {*}$core -min 0.0 $test_inputs
}

# RESET
# rst_n is asserted asynchronously and released through psc_reset_sync. Its
# assertion must reach every synchronizer within 5 ns; it has no hold check
# because release is synchronized.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# clk and hclk are asynchronous. Configuration words held stable across the
# request and acknowledge handshake, and the synchronizers' first stages, must
# settle within one clk period; hold is meaningless between unrelated clocks.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
