# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan shift
# scan_en is left free, so that every clock gate passes its clock and every scan flip-flop is timed, on
# its scan input and on its data input, and the scan enable itself is timed into every SE pin against
# the 10 ns clocks. A case value of 1 would disable the gates' clock arcs and every SE check.

source constraints/murex_dma.environment.sdc

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# masters, events, interrupts, scan enable and reset
set core_inputs [get_ports -filter "direction == input" {m*_axi_* evt* scan_en rst_n}]
set core_outputs [get_ports -filter "direction == output" {m*_axi_* irq_*}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register ring
set_input_delay {*}$ring -max 2500 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan, chains 0 to 14 in the clk domain and chain 15 in the ring_clk domain
for {set chain 0} {$chain < 16} {incr chain} {
    set domain [expr {$chain == 15 ? $ring : $core}]
    set_input_delay {*}$domain -max 2500 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$domain -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$domain -max 2500 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$domain -min 0 [get_ports "scan_out\[$chain\]"]
}

source constraints/murex_dma.exceptions.sdc
