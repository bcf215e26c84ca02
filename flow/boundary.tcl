# Boundary cells of the column's ports, after global placement. The column's constraint set gives
# every data pin a sg13g2_buf_4 beside it on both sides (specification, section Boundary
# conditions), so these cells are sized once, placed at the pin and kept from repair.
set block [ord::get_db_block]
set core [$block getCoreArea]
set boundary_master [[ord::get_db] findMaster $boundary_cell]

proc pin_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc fix_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::boundary_kept $inst
}
set boundary_kept {}

# column: lane port buffers at their pins, and each lane's hop on the straight line between its
# two pins, so that a feedthrough is a buffered wire
if {$::env(LEVEL) eq "column"} {
    set moved 0
    set hops 0
    set removed 0
    set gates 0
    foreach bterm [$block getBTerms] {
        if {![string match $boundary_ports [$bterm getName]]} continue
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT"} {
            set iterm [lindex [$net getITerms] 0]
        } else {
            set iterm [$net getFirstOutput]
        }
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            utl::error FLW 40 "[$bterm getName] has no port buffer"
        }
        $inst swapMaster $boundary_master
        lassign [pin_center [$bterm getBBox]] pin_x pin_y
        set width [$boundary_master getWidth]
        set x [expr {$pin_x < ([$core xMin] + [$core xMax]) / 2 ? [$core xMin] : [$core xMax] - $width}]
        fix_at $inst $x [expr {$pin_y - [$boundary_master getHeight] / 2}]
        incr moved
        # The hop's own cell is weak, so it stands beside the output buffer and the lane input's
        # buffer drives the wire across the column.
        if {[$bterm getIoType] eq "OUTPUT"} {
            # buffers that placement put between the hop and the output buffer go first
            set chain {}
            set hop [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
            while {[string match sg13g2_buf_* [[$hop getMaster] getName]]} {
                lappend chain [$hop getName]
                set hop [[[[$hop findITerm A] getNet] getFirstOutput] getInst]
            }
            if {[llength $chain]} {
                remove_buffers [get_cells $chain]
                incr removed [llength $chain]
            }
            set hop_width [[$hop getMaster] getWidth]
            set hop_x [expr {$x == [$core xMin] ? $x + $width : $x - $hop_width}]
            $hop setLocation $hop_x [expr {$pin_y - [[$hop getMaster] getHeight] / 2}]
            incr hops

            # a gate that feeds only the hop goes with it
            foreach input [$hop getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set source [[$input getNet] getFirstOutput]
                if {$source eq "NULL" || [llength [[$input getNet] getITerms]] != 2} continue
                set gate [$source getInst]
                if {[[$gate getMaster] isSequential] || [$gate isDoNotTouch]} continue
                set gate_width [[$gate getMaster] getWidth]
                set gate_x [expr {$x == [$core xMin] ? $hop_x + $hop_width : $hop_x - $gate_width}]
                $gate setLocation $gate_x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
                incr gates
            }
        }
    }
    puts "boundary: $moved lane port buffers at their pins, $hops hop cells and $gates of their gates beside their output buffers, $removed buffers between them removed"
}

# array: a boundary buffer at every column pin that the array's logic drives or loads; the
# lanes between neighbouring columns are left as they are, pin to pin across the channel
if {$::env(LEVEL) eq "array"} {
    # the legalizer's grid must exist before insert_buffer places a cell (SIGFPE otherwise)
    detailed_placement
    set boundary_inputs 0
    set boundary_outputs 0
    foreach column [macros_of $column_master] {
        foreach iterm [$column getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $boundary_skip} continue
            set others {}
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    lappend others $other
                }
            }
            set masters [lsort -unique [lmap other $others {[[$other getInst] getMaster] getName}]]
            if {[llength [$net getBTerms]] || [llength $others] == 0} continue
            if {[lsearch -glob $masters sg13g2_tie*] >= 0} continue
            if {[$net isDoNotTouch]} continue
            lassign [pin_center [$iterm getBBox]] pin_x pin_y
            set location [list [to_um $pin_x] [to_um [expr {$pin_y - [um 6.0]}]]]
            set name [expr {[$iterm isInputSignal] ? "boundary_in_$boundary_inputs" : "boundary_out_$boundary_outputs"}]
            if {[$iterm isInputSignal]} {
                insert_buffer -buffer_cell $boundary_cell -load_pins [get_pins [$column getName]/[[$iterm getMTerm] getName]] \
                    -location $location -buffer_name $name -net_name $name
                incr boundary_inputs
            } else {
                insert_buffer -buffer_cell $boundary_cell -load_pins [sta_pins_of $others] \
                    -location $location -buffer_name $name -net_name $name
                incr boundary_outputs
            }
            # the pin's net now joins the pin and the buffer alone (insert_buffer appends a number
            # to the name that it is given)
            set others [lmap other [[$iterm getNet] getITerms] {
                if {$other eq $iterm} continue
                set _ [[$other getInst] getName]
            }]
            if {[llength $others] != 1 || ![string match ${name}* [lindex $others 0]]} {
                utl::error FLW 43 "[$column getName]/[[$iterm getMTerm] getName] joins [join $others {, }] after $name was inserted"
            }
            # The stub between the buffer and the pin is kept from repair, so the buffer can't be removed
            # or bypassed. The buffer itself stays free, because repair stops (RSZ-3006) on a net whose
            # load is a kept cell.
            [$iterm getNet] setDoNotTouch 1
        }
    }
    puts "boundary: [expr {$boundary_inputs + $boundary_outputs}] boundary buffers at the column pins ($boundary_inputs driving, $boundary_outputs loading)"
}

# a cell kept from repair is also skipped by global_connect, so each is connected first
global_connect
foreach inst $boundary_kept {
    $inst setDoNotTouch 1
}
if {$::env(LEVEL) eq "array"} {
    detailed_placement
}
