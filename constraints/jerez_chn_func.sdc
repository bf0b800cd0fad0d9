# jerez_chn, functional mode

# Core clock
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Scan is off in functional use, so the clock mux passes ring_clk and every flop loads its data pin
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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
set ring [at_mean_arrival ring_clk]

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

# Ring
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in ring_frame_in}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in ring_frame_in}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out ring_frame_out}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out ring_frame_out}]

# Scan data: with scan_en held at 0 no flop loads scan_in, and scan_out shows the last flop of
# its chain. Neither carries function here, so each gets nearly the whole core period.
set_input_delay {*}$core -max 1.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 1.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Both resets assert at once and are released through two flops in each domain that reads them,
# so they need a bound and no hold check. One core period keeps the reset nets short.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk are asynchronous. Only the ring handshake crosses, as toggles through two-flop
# synchronizers, with its command and response words held while a handshake is open, and the
# words' reset, which the domain that leaves reset first releases. The bound of one core period
# lets the words settle before the toggle that announces them is synchronized.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Alignment read: only the two-port alignment macros have a port B
set read_clock [get_pins -hierarchical */B_CLK]

# Port B of an alignment macro is read at most once in two cycles, and its capture flop loads at
# the second edge after the edge that samples B_REN, which assertions in rtl/align_buffer.sv
# check in every bench run (B_REN never high two cycles running, capture enable exactly two
# cycles after it). The read data therefore has two periods, and the hold check stays at the
# launch edge.
set_multicycle_path -setup 2 -from $read_clock
set_multicycle_path -hold 1 -from $read_clock
