# ==========================================================================
# fkf_shift.sdc: scan shift mode constraints of fkf
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

set shift_period 40.0

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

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

# Shift: every register takes its scan input, the reset synchronizer is
# bypassed and the SRAM enables are held off.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ==========================================================================
# Derates
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==========================================================================
# clk: stream ports, reset and chains 0 to 6
# ==========================================================================

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# rst_n reaches the compute registers directly while the synchronizer is
# bypassed, so it is timed as an input with recovery and removal.
set clk_inputs  [get_ports {rst_n win_valid win_last win_data[*] \
                            tail_valid tail_last tail_data[*] res_ready \
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
                            scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {win_ready tail_ready res_valid res_last res_data[*] \
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] \
                            scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$clk_reference -max 10.0 $clk_inputs
set_input_delay  {*}$clk_reference -min  0.0 $clk_inputs
set_output_delay {*}$clk_reference -max 10.0 $clk_outputs
set_output_delay {*}$clk_reference -min  0.0 $clk_outputs

# ==========================================================================
# hclk: AHB-Lite ports and chain 7
# ==========================================================================

set hclk_reference [at_mean_arrival hclk]

set hclk_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] \
                             hburst[*] hprot[*] hmastlock hwdata[*] hready \
                             scan_in[7]}]
set hclk_outputs [get_ports {hreadyout hrdata[*] hresp scan_out[7]}]

set_input_delay  {*}$hclk_reference -max 10.0 $hclk_inputs
set_input_delay  {*}$hclk_reference -min  0.0 $hclk_inputs
set_output_delay {*}$hclk_reference -max 10.0 $hclk_outputs
set_output_delay {*}$hclk_reference -min  0.0 $hclk_outputs

# ==========================================================================
# clk and hclk: crossings
# ==========================================================================

# No chain crosses between the clocks, which stay asynchronous in shift. The
# functional crossings keep a bound of one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
# Same bound from the fabric side.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
# Same for the fabric side.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
