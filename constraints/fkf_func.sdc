# ==========================================================================
# fkf_func.sdc: functional mode constraints of fkf
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

# The 150 MHz speed grade of release 3.0 sets FKF_CLK_PERIOD to 6.66.
set clk_period  7.52
if {[info exists ::env(FKF_CLK_PERIOD)]} {
    set clk_period $::env(FKF_CLK_PERIOD)
}
set hclk_period 10.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -setup 0.300 [get_clocks hclk]
set_clock_uncertainty -hold  0.050 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==========================================================================
# Drivers and loads
# ==========================================================================

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load         0.015                         [all_outputs]

# ==========================================================================
# Mode
# ==========================================================================

# Scan shift and the SRAM enable hold are off in functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ==========================================================================
# Derates
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==========================================================================
# clk: stream ports
# ==========================================================================

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

set window_inputs  [get_ports {win_valid win_last win_data[*]}]
set window_outputs [get_ports win_ready]
set tail_inputs    [get_ports {tail_valid tail_last tail_data[*]}]
set tail_outputs   [get_ports tail_ready]
set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_last res_data[*]}]

# The DMA neighbor's port registers sit at 2.70 ns at the slow corner and
# 1.17 ns at the fast one (Mahimahi-FKF Specification, section 11), later
# than the reference register. With FKF_NEIGHBOR_TIMING set, each input's
# -max is raised by the neighbor's offset from the reference's late
# arrival, and each output's -min lowered by its offset from the early
# one; the 5% derates put these at 1.05 and 0.95 times the mean arrival.
# A session with both corners takes the -max offset of the slow corner,
# where setup binds, and the -min offset of the fast one, where hold
# binds: the slow offset at the fast corner padded res_data with 1.4 ns of
# hold cells on v3-8, while at the slow corner the port registers'
# clock-to-output delay alone meets it. Before the tree the means stand
# for the core's planned 2.24 ns and 0.97 ns. The typical corner has no
# neighbor figure and keeps the plain budgets.
set neighbor_late  0.0
set neighbor_early 0.0
set neighbor_roles {slow fast}
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set neighbor_roles [list $::env(SIGNOFF_ROLE) $::env(SIGNOFF_ROLE)]
}
lassign $neighbor_roles late_role early_role
if {[info exists ::env(FKF_NEIGHBOR_TIMING)] && $::env(FKF_NEIGHBOR_TIMING) && $late_role in {slow fast}} {
    set neighbor_arrivals {slow 2.70 fast 1.17}
    set planned_means     {slow 2.24 fast 0.97}
    foreach {kind role scale} [list late $late_role 1.05 early $early_role 0.95] {
        set mean [mean_clock_arrival clk $role]
        if {$mean == 0.0} {
            set mean [dict get $planned_means $role]
        }
        set neighbor_$kind [expr {max(0.0, [dict get $neighbor_arrivals $role] - $scale * $mean)}]
    }
}

set_input_delay  {*}$clk_reference -max [expr {3.0 + $neighbor_late}] $window_inputs
set_input_delay  {*}$clk_reference -min 0.0 $window_inputs
set_output_delay {*}$clk_reference -max 3.0 $window_outputs
set_output_delay {*}$clk_reference -min [expr {0.0 - $neighbor_early}] $window_outputs

set_input_delay  {*}$clk_reference -max [expr {3.4 + $neighbor_late}] $tail_inputs
set_input_delay  {*}$clk_reference -min 0.0 $tail_inputs
set_output_delay {*}$clk_reference -max 3.4 $tail_outputs
set_output_delay {*}$clk_reference -min [expr {0.0 - $neighbor_early}] $tail_outputs

set_input_delay  {*}$clk_reference -max [expr {3.8 + $neighbor_late}] $result_inputs
set_input_delay  {*}$clk_reference -min 0.0 $result_inputs
set_output_delay {*}$clk_reference -max 3.8 $result_outputs
set_output_delay {*}$clk_reference -min [expr {0.0 - $neighbor_early}] $result_outputs

# ==========================================================================
# clk: reset
# ==========================================================================

# rst_n is asserted asynchronously and released through the two-stage reset
# synchronizer, so it has no input delay. Its wires are bounded by one clk
# period so that the release reaches both synchronizer stages together.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves a release at any time, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# ==========================================================================
# hclk: AHB-Lite ports
# ==========================================================================

set hclk_reference [at_mean_arrival hclk]

# hresetn is released in step with hclk and used without a synchronizer, so it
# is timed like the other inputs, with recovery and removal at its registers.
set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] \
                            hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]

# With FKF_AHB_SETUP_ARC set, the inputs' -max leaves each input path no
# more than that setup arc in the timing models. The arc is the path less
# the capturing register's own clock latency, so the budget counts from
# the reference's late arrival at the slow corner, 1.05 times the mean.
set ahb_input_max 4.0
if {[info exists ::env(FKF_AHB_SETUP_ARC)]} {
    set ahb_input_max [expr {max(4.0, $hclk_period - 0.300 - $::env(FKF_AHB_SETUP_ARC)
                                      - 1.05 * [mean_clock_arrival hclk slow])}]
}

set_input_delay  {*}$hclk_reference -max $ahb_input_max $ahb_inputs
set_input_delay  {*}$hclk_reference -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_reference -max 5.0 $ahb_outputs
set_output_delay {*}$hclk_reference -min 0.0 $ahb_outputs

# ==========================================================================
# clk and hclk: crossings
# ==========================================================================

# The two clocks are asynchronous. Only the held configuration and status
# sets and the request and acknowledge flags cross, the flags through
# two-flop synchronizers, and the compute reset, which joins hresetn at the
# fabric side's handshake registers. Each direction is bounded by the faster period so
# that a held set settles well inside the handshake.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
# Same bound from the fabric side.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
# Same for the fabric side.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ==========================================================================
# Test ports
# ==========================================================================

# The scan ports keep their shift budgets here, each on its chain's clock,
# so that the exceptions below have paths to cut.
set scan_clk_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
                                  scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] \
                                  scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$clk_reference  -max 10.0 $scan_clk_inputs
set_input_delay  {*}$clk_reference  -min  0.0 $scan_clk_inputs
set_output_delay {*}$clk_reference  -max 10.0 $scan_clk_outputs
set_output_delay {*}$clk_reference  -min  0.0 $scan_clk_outputs
set_input_delay  {*}$hclk_reference -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$hclk_reference -min  0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_reference -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_reference -min  0.0 [get_ports {scan_out[7]}]

# scan_en is held at 0 here, so no register captures scan_in in functional
# mode. The chains are timed in shift mode instead.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out follows the last register of each chain, which no tester samples
# in functional mode.
set_false_path -to [get_ports {scan_out[*]}]
