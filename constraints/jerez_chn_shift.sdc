# jerez_chn, scan shift mode

# Shift clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Every flop shifts on clk: scan_mode switches the ring domain to clk at the clock mux and
# bypasses the reset synchronizers, and scan_en selects the scan data pins. ring_clk then
# reaches nothing and gets no clock.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Scan
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -max 20.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# ADC
set adc [get_ports {adc_i[*] adc_q[*] adc_valid}]
set_input_delay {*}$core -max 3.6 $adc
set_input_delay {*}$core -min 0.0 $adc

# Trigger
set trigger [get_ports {trig_valid trig_sub[*]}]
set_input_delay {*}$core -max 4.0 $trigger
set_input_delay {*}$core -min 0.0 $trigger

# Detection
set_input_delay {*}$core -max 3.2 [get_ports det_ready]
set_input_delay {*}$core -min 0.0 [get_ports det_ready]
set detection [get_ports -filter "direction == output" det_*]
set_output_delay {*}$core -max 3.2 $detection
set_output_delay {*}$core -min 0.0 $detection

# Ring ports, on clk like the ring domain
set_input_delay {*}$core -max 20.0 [get_ports {ring_in ring_frame_in}]
set_input_delay {*}$core -min 0.0 [get_ports {ring_in ring_frame_in}]
set_output_delay {*}$core -max 20.0 [get_ports {ring_out ring_frame_out}]
set_output_delay {*}$core -min 0.0 [get_ports {ring_out ring_frame_out}]

# With the synchronizers bypassed, rst_n reaches every flop straight from the port, the ring
# domain's synchronizers included. ring_rst_n reaches only the deselected input of the multiplexer
# that gives those synchronizers rst_n, so it clears nothing in shift and the models give it no
# arc. The bound below covers that stub as well. Both stay asynchronous, so they need a bound and
# no hold check, and one shift period is the bound.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
