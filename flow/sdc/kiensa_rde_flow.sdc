# CLOCKS
# The core clock starts at the PLL output, ahead of its test mux.
create_clock -name clk_core -period 960 [get_pins u_clkrst.u_pll/clk_out]
create_clock -name rx_clk -period 1280 [get_ports rx_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name pll_ref_clk -period 6400 [get_ports pll_ref_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# The forwarded core clock, from which the handler cluster times its ports.
create_generated_clock -name clk_core_out -source [get_pins u_clkrst.u_pll/clk_out] \
  -master_clock clk_core -divide_by 1 [get_ports clk_core_out]

set_clock_uncertainty -setup 29 [get_clocks {clk_core clk_core_out}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_core_out}]
set_clock_uncertainty -setup 38.4 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold 10 [get_clocks apb_pclk]
set_clock_uncertainty -setup 192 [get_clocks pll_ref_clk]
set_clock_uncertainty -hold 10 [get_clocks pll_ref_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# test_mode and scan_en stay free, so that one implementation is repaired for
# function and for shift at once. The sign-off modes hold them by case
# analysis instead.

# Behind the test muxes each domain runs on its functional clock or on
# scan_clk, never on both at once.
set_clock_groups -logically_exclusive \
  -group {clk_core clk_core_out rx_clk apb_pclk pll_ref_clk} -group scan_clk

# DRIVERS, LOADS AND DERATES
# Sign-off drives every input with the RVT buffer. A flow session that has
# no RVT Liberty takes the LVT twin, which is slightly stronger.
set input_driver BUFx2_ASAP7_75t_R
if {![llength [get_lib_cells -quiet */$input_driver]]} {
  set input_driver BUFx2_ASAP7_75t_L
  puts "kiensa_rde_flow.sdc: no RVT Liberty loaded, inputs driven by $input_driver"
}
set_driving_cell -lib_cell $input_driver -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# INGRESS
source /opt/signoff/sdc.tcl

set rx_outside [at_mean_arrival rx_clk]
set rx_inputs [get_ports {rx_valid rx_sop rx_eop rx_err rx_empty[*] rx_data[*]}]
set_input_delay {*}$rx_outside -max 576 $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs

# EGRESS AND OCCUPANCY
set core_outside [at_mean_arrival clk_core]
set egress_inputs [get_ports {eg0_req_valid eg0_req_ring[*] eg0_req_words[*] eg0_rsp_ready
                              eg1_req_valid eg1_req_ring[*] eg1_req_words[*] eg1_rsp_ready}]
set egress_outputs [get_ports {eg0_req_ready eg0_rsp_valid eg0_rsp_data[*] eg0_rsp_sop[*]
                               eg0_rsp_last eg0_rsp_none
                               eg1_req_ready eg1_rsp_valid eg1_rsp_data[*] eg1_rsp_sop[*]
                               eg1_rsp_last eg1_rsp_none}]
set_input_delay {*}$core_outside -max 480 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max 480 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

set occupancy_outputs [get_ports {occ_words[*] occ_valid}]
set_output_delay {*}$core_outside -max 384 $occupancy_outputs
set_output_delay {*}$core_outside -min 0 $occupancy_outputs

# APB
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SHIFT
# The shift budgets ride on the same ports, so that hold is repaired against
# scan_clk as well. The forwarded clock carries scan_clk itself in shift.
set scan_outside [at_mean_arrival scan_clk]
set shift_inputs [concat $rx_inputs $egress_inputs $apb_inputs \
  [get_ports {scan_in[*] scan_en test_mode}]]
set shift_outputs [concat $egress_outputs $occupancy_outputs $apb_outputs \
  [get_ports {clk_core_out scan_out[*]}]]
set_input_delay {*}$scan_outside -max 4000 -add_delay $shift_inputs
set_input_delay {*}$scan_outside -min 0 -add_delay $shift_inputs
set_output_delay {*}$scan_outside -max 4000 -add_delay $shift_outputs
set_output_delay {*}$scan_outside -min 0 -add_delay $shift_outputs

# RESET
# In function rst_n reaches only the asynchronous pins of the reset
# synchronizers, so its arrival there is bounded to one core period instead
# of being timed to a clock, and it has no hold requirement. Its paths
# through the test mode bypass are left untimed here: against the functional
# clocks they would take the APB output budget, which no 960 ps bound meets.
# The shift mode times them against scan_clk.
set reset_pins [get_pins {u_clkrst.u_rst_*.u_stage1/RESETN u_clkrst.u_rst_*.u_stage2/SETN}]
set_max_delay 960 -ignore_clock_latency -from [get_ports rst_n] -to $reset_pins
set_false_path -hold -from [get_ports rst_n] -to $reset_pins

# CROSSINGS
# The core, MAC and APB clocks are asynchronous, and so is the PLL reference.
# Every crossing passes a synchronizer, a Gray pointer, a counter snapshot
# held by request and acknowledge, or a static setting, so each direction is
# bounded to one core period and has no hold check.

# Core to MAC: the FIFO read pointer and the core-up status.
set_max_delay 960 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]

# Core to APB: the core counter snapshot, its acknowledge and the core-up status.
set_max_delay 960 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks apb_pclk]

# MAC to core: the FIFO write pointer and the writer's reset release.
set_max_delay 960 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]

# MAC to APB: the ingress counter snapshot and its acknowledge.
set_max_delay 960 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks apb_pclk]

# APB to core: UDP_PORT, static while ENABLE is 0, and the snapshot request.
set_max_delay 960 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk_core]

# APB to MAC: CTRL.ENABLE, the snapshot request, and PLL_EN and CORE_RESET
# into the writer's reset synchronizer.
set_max_delay 960 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks rx_clk]

# PLL reference to APB and MAC: the lock, into its status synchronizer and
# into the writer's reset synchronizer.
set_max_delay 960 -ignore_clock_latency -from [get_clocks pll_ref_clk] -to [get_clocks {apb_pclk rx_clk}]
set_false_path -hold -from [get_clocks pll_ref_clk] -to [get_clocks {apb_pclk rx_clk}]
