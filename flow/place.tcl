source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count 4

set step $::env(STEP)
array set inputs {global 2_floorplan resize 3_1_global timing 3_2_resize detail 3_3_timing}
array set outputs {global 3_1_global resize 3_2_resize timing 3_3_timing detail 3_place}

read_kit_lefs $extra_lefs
read_corners $corners $extra_libs
read_db $build/$inputs($step).odb
read_constraints $sdc_files
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

switch $step {
    global {
        # every switching port gets its own buffer at the pin
        buffer_ports -inputs -outputs

        # The lanes between neighbouring columns run pin to pin across the channel, with the
        # columns' own port buffers at both ends, so neither placement nor repair buffers them.
        if {[info exists column_master]} {
            set channels {}
            foreach net [[ord::get_db_block] getNets] {
                set masters [lsort -unique [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]]
                set lanes [lmap iterm [$net getITerms] {string match win_* [[$iterm getMTerm] getName]}]
                if {$masters eq [list $column_master] && $lanes eq {1 1} && ![llength [$net getBTerms]]} {
                    $net setDoNotTouch 1
                    lappend channels [$net getName]
                }
            }
            puts "place: [llength $channels] lane nets between columns kept from repair"
        }

        # Timing-driven placement runs virtual repairs, which have stopped on IHP (RSZ-2008), so the setup can turn it off.
        set options [list -density $place_density -pad_left 1 -pad_right 1]
        if {$timing_driven} {
            lappend options -timing_driven
        }
        global_placement {*}$options

        if {[info exists boundary_cell]} {
            source flow/boundary.tcl
        }

        # scan chains by placement
        source flow/scan.tcl

        # Registers fixed beside the SRAM pins are released once placed, so that the legalizer
        # can shift their neighbours or them when repair upsizes one.
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
                $inst setPlacementStatus PLACED
            }
        }
    }
    resize {
        # The scan enable is left free from here on, so that repair buffers its tree
        # and later steps repair hold on the shift paths.
        unset_case_analysis [get_ports scan_en]

        # Synthesis leaves one tie cell of each kind for the whole block, whose nets reach every
        # register without a reset and every SRAM test pin: each load gets a tie cell beside it.
        repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
        repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
        estimate_parasitics -placement
        repair_design -slew_margin 20 -cap_margin 20
    }
    timing {
        unset_case_analysis [get_ports scan_en]
        estimate_parasitics -placement
        repair_timing -setup -repair_tns 100
    }
    detail {
        detailed_placement
        check_placement -verbose
        optimize_mirroring
    }
}

# new buffers join the supply nets
global_connect

estimate_parasitics -placement
report_stage $outputs($step)
write_db $build/$outputs($step).odb
