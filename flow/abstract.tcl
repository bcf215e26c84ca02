source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/$::env(LEVEL)/setup.tcl

set view $::env(VIEW)
read_kit_lefs
if {$view eq "lef"} {
    # CI writes its abstract from the placed column, under a name of its own
    set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "final"}]
    set lef [expr {$source eq "final" ? "$build/$design.lef" : "$build/${design}_$source.lef"}]
    read_db $build/$source.odb
    write_abstract_lef -bloat_occupied_layers $lef

    # The abstract has no antenna values, so the array's antenna repair would not see the gates
    # behind the pins. Each input pin gets the gate area of the cell inputs on its net, and each
    # output the diffusion area of its driver, as the kit's LEFs give them.
    set areas {}
    foreach file [concat $kit_cells/lef/sg13g2_stdcell.lef [lmap master $sram_masters {set _ $kit_srams/lef/$master.lef}]] {
        set handle [open $file]
        set macro ""
        set pin ""
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*MACRO (\S+)} $line -> macro] || [regexp {^\s*PIN (\S+)} $line -> pin]} continue
            if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA ([\d.]+)} $line -> kind value]} {
                dict set areas $macro/$pin/$kind $value
            }
        }
        close $handle
    }
    set values {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set kind [expr {[$bterm getIoType] eq "INPUT" ? "GATE" : "DIFF"}]
        set sum 0.0
        foreach iterm [$net getITerms] {
            if {($kind eq "GATE") != [$iterm isInputSignal]} continue
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]/$kind
            if {[dict exists $areas $key]} {
                set sum [expr {$sum + [dict get $areas $key]}]
            }
        }
        if {$sum > 0.0} {
            dict set values [$bterm getName] [format "    ANTENNA%sAREA %.4f LAYER Metal1 ;" $kind $sum]
        }
    }
    set handle [open $lef]
    set lines [split [read $handle] \n]
    close $handle
    set handle [open $lef w]
    set pin ""
    foreach line $lines {
        regexp {^\s*PIN (\S+)} $line -> pin
        puts $handle $line
        if {[regexp {^\s*USE SIGNAL ;} $line] && [dict exists $values $pin]} {
            puts $handle [dict get $values $pin]
        }
    }
    close $handle
    puts "abstract: antenna areas on [dict size $values] pins"
    exit
}

# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
read_corners [list $view]
read_db $build/final.odb
# the corner's extraction, with its capacitance spread
extract_corner_parasitics $build/abstract_$view
read_corner_parasitics $build/abstract_$view
set_propagated_clock [all_clocks]
set ::ideal_drive 1
set ::clock_tree_built 1
read_constraints $sdc_files
read_corner_parasitics $build/abstract_$view
# the mean register latency, which the array's tree matches its own registers to
lassign [report_clock_tree core_clk $view] earliest latest mean
set handle [open $build/${design}_$view.latency w]
puts $handle [format %.4f $mean]
close $handle
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view -library_name ${design}_$view -cell_name $design $build/${design}_$view.lib
file delete $build/abstract_${view}_$view.spef
