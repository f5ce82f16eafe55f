# CLOCKS
# The core clock starts at the PLL output, ahead of its test mux.
create_clock -name clk_core -period 960 [get_pins u_clkrst.u_pll/clk_out]
create_clock -name rx_clk -period 1280 [get_ports rx_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name pll_ref_clk -period 6400 [get_ports pll_ref_clk]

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

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Function: each test mux passes its functional clock and every domain reset
# comes from its own synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Function: every scan flop loads D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# The test clock is held low on the board outside test.
set_case_analysis 0 [get_ports scan_clk]

# The chain inputs are tied low on the board outside test.
set_case_analysis 0 [get_ports {scan_in[*]}]

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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

# RESET
# rst_n is asynchronous and reaches the logic only through reset
# synchronizers, so its arrival is bounded to one core period instead of
# being timed to a clock, and it has no hold requirement.
set_max_delay 960 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN PORTS
# In function the chain outputs carry the last flop of each chain. They take
# the egress budget, so that the exception below acts on timed paths.
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max 480 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# No receiver samples the chain outputs outside shift.
set_false_path -to $scan_outputs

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
