set kit_cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set kit_srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set sram_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}

array set corner_cells {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
array set corner_srams {
    slow slow_1p08V_125C
    typ typ_1p20V_25C
    fast fast_1p32V_m55C
}

set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}

proc read_kit_lefs {{extra {}}} {
    global kit_cells kit_srams sram_masters
    read_lef $kit_cells/lef/sg13g2_tech.lef
    read_lef $kit_cells/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $kit_srams/lef/$master.lef
    }
    foreach lef $extra {
        read_lef $lef
    }
}

# extra is a dict of corner to Liberty files of hardened blocks
proc read_corners {corners {extra {}}} {
    global kit_cells kit_srams sram_masters corner_cells corner_srams kit_loaded_corners
    define_corners {*}$corners
    set kit_loaded_corners $corners
    foreach corner $corners {
        read_liberty -corner $corner $kit_cells/lib/$corner_cells($corner).lib
        foreach master $sram_masters {
            read_liberty -corner $corner $kit_srams/lib/${master}_$corner_srams($corner).lib
        }
        if {[dict exists $extra $corner]} {
            foreach lib [dict get $extra $corner] {
                read_liberty -corner $corner $lib
            }
        }
    }
}

# The kit's extraction rules are nominal. The slow corner takes their capacitance times 1.12
# and the fast corner times 0.88 (max and min RC), so estimates and extractions in the flow
# use the same spread; resistance stays nominal.
set kit_rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
array set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}
# via resistance in ohms, from the technology LEF (the platform's estimate has a tenth of it)
set kit_via_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set kit_loaded_corners {}

# The platform's per-layer and wire estimates, with each corner's capacitance spread.
proc set_kit_parasitics {} {
    global kit_platform corner_cap_scale kit_via_ohms kit_loaded_corners
    set handle [open $kit_platform/setRC.tcl]
    set text [read $handle]
    close $handle
    set layers {}
    set wires {}
    foreach line [split $text \n] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
            lappend layers $layer $r $c
        } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
            lappend wires $kind $r $c
        }
    }
    if {[llength $layers] < 15 || [llength $wires] != 6} {
        utl::error FLW 40 "unexpected estimates in $kit_platform/setRC.tcl"
    }
    foreach corner $kit_loaded_corners {
        set scale $corner_cap_scale($corner)
        foreach {layer r c} $layers {
            set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
        }
        foreach {via ohms} $kit_via_ohms {
            set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
        }
        foreach {kind r c} $wires {
            set_wire_rc -corner $corner -$kind -resistance $r -capacitance [expr {$c * $scale}]
        }
    }
}

# Extraction with the kit's rules, written as one SPEF for each loaded corner (BASE_CORNER.spef)
# with the corner's capacitance spread. It changes the router's wires, so a session that
# extracts writes its database first or not at all.
proc extract_corner_parasitics {base} {
    global kit_rcx_rules corner_cap_scale kit_loaded_corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_rcx_rules
    write_spef $base.spef
    set handle [open $base.spef]
    set text [read $handle]
    close $handle
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        utl::error FLW 41 "no capacitance unit in $base.spef"
    }
    foreach corner $kit_loaded_corners {
        set handle [open ${base}_$corner.spef w]
        puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $corner_cap_scale($corner) PF"] $text]
        close $handle
    }
    file delete $base.spef
}

proc read_corner_parasitics {base} {
    global kit_loaded_corners
    foreach corner $kit_loaded_corners {
        read_spef -corner $corner ${base}_$corner.spef
    }
}

proc set_kit_dont_use {} {
    global dont_use_cells
    set_dont_use $dont_use_cells
}

# The platform's tracks miss the cell grid, so the lower layers follow the site (0.48 um) and row (0.42 um) pitches.
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    set named {}
    foreach inst $found {
        lappend named [list [$inst getName] $inst]
    }
    return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

proc port_bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Timing pins of odb pins. get_pins takes a Tcl list of names as patterns, where the escaped
# names of flat registers and bus bits ('\[', '$') match nothing, and drops them with a warning
# only, so insert_buffer then takes fewer loads than it was given. Each name is looked up exactly.
proc sta_pins_of {iterms} {
    set pins {}
    foreach iterm $iterms {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            utl::error FLW 42 "no timing pin for $name"
        }
        lappend pins $pin
    }
    return $pins
}

# Antenna diodes that the strict reading of the kit's antenna deck asks for. That reading counts a
# diode only where it joins the net at or below the layer being etched, and counts no driver's
# drain below the deck's diode area, while the router's own check credits both, so the release 1.1
# layout kept 40 gates above the allowed ratio (make antenna-strict): SRAM inputs behind a small
# driver and a long lower-metal wire, and first gates up to 120 um inside the column behind a south
# pin. A diode placed beside the gate or the macro pin joins the net at its lowest wire.
proc place_diode {name x y net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

proc net_has_diode {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            return 1
        }
    }
    return 0
}

# a diode outside the halo beside every SRAM input pin whose net is not tied
proc macro_input_diodes {prefix halo} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} continue
            if {[net_has_diode $net]} continue
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set gap [um [expr {$halo + 1.0}]]
            # outward from the nearest edge of the macro
            set sides [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
            set side [lindex [lsort -real -stride 2 -index 0 $sides] 1]
            switch $side {
                west {set x [expr {[$box xMin] - $gap - [um 1.44]}]}
                east {set x [expr {[$box xMax] + $gap}]}
                south {set y [expr {[$box yMin] - $gap - [um 3.78]}]}
                north {set y [expr {[$box yMax] + $gap}]}
            }
            place_diode ${prefix}_$count $x $y $net
            incr count
        }
    }
    return $count
}

# Where a diode stands beside its gate in the same row, the router can join it across the row on
# Metal3, above the Metal2 wire that the strict reading charges to the gate: on release 1.2 the
# Metal2 wire of xb_rdata[17] ran 100 um from the pin to the gate of hold14523, and its diode,
# 1.44 um away in the row, joined only by a Metal3 jumper (273.9 against 220 in u_column_3). The
# diode therefore goes on the wire's own line: in the row next to the gate on the pin's side,
# with its pin under the gate's pin, or, for a pin beside the gate's row, next to the gate on
# the pin's side. The legalizer moves it to the nearest free site.
proc diode_toward_pin {iterm bterm} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set offset [[$diode findMTerm A] getBBox]
    set offset_x [expr {([$offset xMin] + [$offset xMax]) / 2}]
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    if {abs($pin_y - $gate_y) >= abs($pin_x - $gate_x)} {
        set x [expr {$gate_x - $offset_x}]
        set y [expr {$pin_y < $gate_y ? $y - [$master getHeight] : $y + [$master getHeight]}]
    } elseif {$pin_x < $gate_x} {
        set x [expr {$x - [$diode getWidth]}]
    } else {
        set x [expr {$x + [$master getWidth]}]
    }
    return [list $x $y]
}

# a diode on the wire's line next to every gate that an input port other than a clock drives
proc port_load_diodes {prefix} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
            lassign [diode_toward_pin $iterm $bterm] x y
            place_diode ${prefix}_$count $x $y $net
            incr count
        }
    }
    return $count
}
