# The flow reads the functional constraints with scan_en left free, so that the shift paths and the
# scan enable get hold repair with the functional clocks. Their setup is timed in the shift mode, which
# also leaves scan_en free, against its 10 ns clocks.
source constraints/murex_dma.func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
