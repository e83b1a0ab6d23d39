# clocks
create_clock -name clk_dsp -period 941 [get_ports clk_dsp]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use, their bypass serves test only
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the fakeram models are typical-only views, so they carry 10% in place of the 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x21}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x21}]

source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]
set apb [at_mean_arrival pclk]

# sample input, north edge
set sample_in [get_ports {in_valid in_ant in_i[*] in_q[*]}]
set_input_delay {*}$dsp -max 350 $sample_in
set_input_delay {*}$dsp -min 0 $sample_in

# sample output, south edge
set sample_out [get_ports {out_valid out_ant out_i[*] out_q[*]}]
set_output_delay {*}$dsp -max 380 $sample_out
set_output_delay {*}$dsp -min 0 $sample_out

# apb
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 1600 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 1600 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# resets
set_input_delay {*}$dsp -max 350 [get_ports rst_dsp_n]
set_input_delay {*}$dsp -min 0 [get_ports rst_dsp_n]
set_input_delay {*}$apb -max 350 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# test ports, chain 7 on pclk and the others on clk_dsp
set test_in_dsp [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_out_dsp [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$dsp -max 350 $test_in_dsp
set_input_delay {*}$dsp -min 0 $test_in_dsp
set_output_delay {*}$dsp -max 380 $test_out_dsp
set_output_delay {*}$dsp -min 0 $test_out_dsp
set_input_delay {*}$apb -max 350 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 380 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# the resets are asserted asynchronously, so their paths are bounded by one clk_dsp period
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_dsp_n presetn}]
# no hold check on the resets, because their release is retimed by the two-stage synchronizers
set_false_path -hold -from [get_ports {rst_dsp_n presetn}]

# the clocks are asynchronous, so every crossing is bounded by one clk_dsp period
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks pclk]
# no hold check from clk_dsp into pclk, because every crossing lands in a two-stage synchronizer
# or in a register that the synchronized request qualifies
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks pclk]
# the same bound from pclk into clk_dsp
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_dsp]
# no hold check from pclk into clk_dsp, for the same reason
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dsp]
