# openroad -no_init -exit scripts/cell_census.tcl, with CENSUS_DB set to a layout database.
# Counts the placed standard cells of a layout by origin, from the names that the flow gives the cells
# it adds, for the plan's Size section. Tap, fill and decap cells, the spare cells and the macros are
# counted apart and left out of the placed count. Fails on a database without instances.
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]

# origin by instance name, first match wins
set classes {
    {spare cells}                {^spare_}
    {hold cells}                 {^hold[0-9]}
    {clock gate copies}          {_region[0-9]+$}
    {clock buffers}              {^(clkbuf|clkload|clock_stage_|macro_clock_buffer_|cts_)}
    {input port buffers}         {^input[0-9]}
    {output port buffers}        {^(output[0-9]|scan_out_buffer_)}
    {repair buffers}              {^(rebuffer|split|wire[0-9]|max_cap|max_length|load_slew|gate_clone|place[0-9]|repair)}
    {tap cells}                  {^(TAP_|PHY_|tap)}
    {fill and decap}             {^(FILLER|DECAP|fill)}
}
set counts {}
set other 0
set macros 0
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    incr total
    set name [$inst getName]
    set found 0
    foreach {class pattern} $classes {
        if {[regexp $pattern $name]} {
            dict incr counts $class
            set found 1
            break
        }
    }
    if {!$found} {
        set type [$master getType]
        if {[string match *TAPCELL* [$master getName]]} {
            dict incr counts {tap cells}
        } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            dict incr counts {fill and decap}
        } else {
            incr other
        }
    }
}
if {$total == 0} {
    error "cell_census: no standard cells in $::env(CENSUS_DB)"
}
set placed $other
foreach {class pattern} $classes {
    set n [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    if {$class ni {{tap cells} {fill and decap} {spare cells}}} {
        incr placed $n
    }
}
puts "census: database $::env(CENSUS_DB)"
puts "census: netlist cells and their resizing $other"
foreach {class pattern} $classes {
    puts "census: $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]"
}
puts "census: placed standard cells without tap, fill, decap and spare cells $placed"
puts "census: macros $macros"
