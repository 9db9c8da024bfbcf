# Synthesis of baltrum_acq

# Take NAME=VALUE words from the command line
set LANES 6
set OUT build/synth
set RTL rtl
set SDC constraints/func.sdc
set THREADS 4
foreach word $argv {
    if {![regexp {^([A-Z]+)=(.*)$} $word -> name value]} {
        error "synth.tcl: expected NAME=VALUE, got '$word'"
    }
    set $name $value
}
file mkdir $OUT
puts "synthesis: LANES=$LANES into $OUT"

set_thread_count $THREADS

# Read the slow corner, cells first and macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the wires and cell sizes
# Without the technology LEF the library's wire load model is taken, which more than doubles a block of this size.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar cells that the layout cannot take
# Fill, antenna diodes, latches, three-state drivers, hold delays and the plain clock gate stay out, and scan flops come
# only with the scan swap after the floorplan. sg13g2_dfrbp_2 is barred by the platform.
set_dont_use {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dfrbp_2}

# Bar the pads
# The pad library is not read, so this only guards against a later read of it, which would let inputs use pads as buffers.
set_dont_use -quiet {sg13g2_IOPad*}

# Free the unit clock gate
# The library marks sg13g2_slgcp_1 dont_use, yet every unit instantiates it, and no gate is inferred beside them.
unset_dont_use sg13g2_slgcp_1

# Tie constants with the kit's tie cells
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Name the sources
read_rtl -top baltrum_acq -parameter LANES=$LANES [lsort [glob $RTL/*.sv]]

# Keep every register of the text
# Registers keep their names and polarity, and equal or constant ones stay, so that the layout checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
# The constraints folder may be read too, since a release's constraints in a folder below it source the common ones
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $SDC

# Keep the clock gates and observation registers
# Always-enabled gates and the test-only observation registers have no functional reader and would be removed.
set gates [get_cells *.u_cg*.u_cell]
puts "synthesis: [llength $gates] clock gates kept"
set_dont_touch $gates
set observation [get_cells u_bins.obs_q*]
puts "synthesis: [llength $observation] observation registers kept"
set_dont_touch $observation

# Build the netlist
synthesize -stages $OUT/stages

# Write the netlist and its parameter
write_netlist $OUT/baltrum_acq.v
set parameters [open $OUT/parameters.txt w]
puts $parameters "LANES=$LANES"
close $parameters

# Report area, cells and timing
report_results > $OUT/results.txt
report_design_area > $OUT/area.txt
report_cell_usage -flat > $OUT/cells.txt
report_checks -path_count 10 -format end > $OUT/endpoints.txt
report_checks -path_count 3 > $OUT/paths.txt
report_estimate > $OUT/estimate.txt
report_memories > $OUT/memories.txt

# Read the cells and nets of the netlist
# The netlist is flat and only registers, macros and kept cells carry their unit's path, so the other cells are
# traced to the units that they feed, and lanes count one by one.
set outputs {X Y Q Q_N Z GCLK L_HI L_LO A_DOUT B_DOUT}
set driver {}
set inputs {}
set master {}
set netlist [open $OUT/baltrum_acq.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^  (\w+) (\\\S+|\w+) +\($} $line -> cell name]} {
        set name [string trimleft $name \\]
        dict set master $name $cell
        dict set inputs $name {}
    } elseif {[regexp {^    \.(\w+)\((.*)\),?$} $line -> pin value]} {
        set nets [regexp -all -inline {\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?} $value]
        foreach net $nets {
            set net [string trimleft $net \\]
            if {$pin in $outputs} {
                dict set driver $net $name
            } else {
                dict lappend inputs $name $net
            }
        }
    }
}
close $netlist

# Give each cell the unit of the nearest named cell that it feeds
set unit {}
set queue {}
dict for {name cell} $master {
    if {[regexp {^(g_lane\[\d+\]\.u_lane|u_\w+)\.} $name -> prefix]} {
        dict set unit $name $prefix
        lappend queue $name
    } elseif {[string match {*$_*} $name] || [string match RM_IHPSG13_* $cell]} {
        dict set unit $name top
        lappend queue $name
    }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set name [lindex $queue $index]
    foreach net [dict get $inputs $name] {
        if {[dict exists $driver $net]} {
            set source [dict get $driver $net]
            if {![dict exists $unit $source]} {
                dict set unit $source [dict get $unit $name]
                lappend queue $source
            }
        }
    }
}

# Add up cells and area by unit
set areas {}
foreach cell [get_lib_cells *] {
    dict set areas [get_name $cell] [get_property $cell area]
}
set buffers [lmap cell [get_lib_cells *] { expr {[get_property $cell is_buffer] ? [get_name $cell] : [continue]} }]
set counts {}
set cell_area 0.0
set macro_area 0.0
dict for {name cell} $master {
    if {[string match RM_IHPSG13_* $cell]} {
        set macro_area [expr {$macro_area + [dict get $areas $cell]}]
    } else {
        set cell_area [expr {$cell_area + [dict get $areas $cell]}]
    }
    set owner [expr {[dict exists $unit $name] ? [dict get $unit $name] : "top"}]
    dict incr counts $owner,cells
    if {$cell in $buffers} {
        dict incr counts $owner,buffers
    } elseif {[string match sg13g2_tie* $cell]} {
        dict incr counts $owner,ties
    } elseif {[string match RM_IHPSG13_* $cell]} {
        dict incr counts $owner,macros
    }
}

# Write the table of units
set owners [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]
set lines [list [format "%-22s %8s %8s %8s %8s %8s" unit cells logic buffers ties macros]]
set sum {}
foreach owner $owners {
    set row {}
    foreach kind {cells buffers ties macros} {
        set count [expr {[dict exists $counts $owner,$kind] ? [dict get $counts $owner,$kind] : 0}]
        dict set row $kind $count
        dict incr sum $kind $count
    }
    set logic [expr {[dict get $row cells] - [dict get $row buffers] - [dict get $row ties]}]
    dict incr sum logic $logic
    lappend lines [format "%-22s %8d %8d %8d %8d %8d" $owner [dict get $row cells] $logic {*}[dict values [dict remove $row cells]]]
}
lappend lines [format "%-22s %8d %8d %8d %8d %8d" total [dict get $sum cells] [dict get $sum logic] [dict get $sum buffers] [dict get $sum ties] [dict get $sum macros]]
lappend lines [format "area: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
set report [open $OUT/units.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "synthesis: [dict get $sum cells] cells, [dict get $sum logic] without buffers and ties"
