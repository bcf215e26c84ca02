source flow/lib/kit.tcl

set lef $::env(LEF)
set libs $::env(LIBS)
set cell cgra_column
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc messages_of {script} {
    utl::teeStringBegin
    set status [catch {uplevel 1 $script} error]
    set text [utl::teeStringEnd]
    if {$status} {
        append text "\n\[ERROR\] $error"
    }
    return [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*$} $text]
}

# abstract on the kit's technology
read_kit_lefs
foreach message [messages_of {read_lef $lef}] {
    fail "read_lef $lef: $message"
}
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
    fail "$lef has no macro $cell"
    exit 1
}
set signals {}
set antenna 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend signals [$mterm getName]
    if {[$mterm getDefaultAntennaModel] ne "NULL"} {
        incr antenna
    }
}
if {!$antenna} {
    fail "$lef gives no pin an antenna gate area"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "readback %s: macro %s %.2f x %.2f um, %d signal pins, %d with an antenna gate area" [file tail $lef] $cell \
    [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}] [llength $signals] $antenna]

# every timing view, with a port for each pin of the abstract
foreach lib $libs {
    foreach message [messages_of {read_liberty $lib}] {
        fail "read_liberty $lib: $message"
    }
    set library [sta::find_liberty [file rootname [file tail $lib]]]
    if {$library eq "NULL" || [$library find_liberty_cell $cell] eq "NULL"} {
        fail "$lib has no cell $cell in a library named after the file"
        continue
    }
    set missing [lmap name $signals {expr {[get_lib_pins -quiet [get_name $library]/$cell/$name] eq "" ? $name : [continue]}}]
    if {[llength $missing]} {
        fail "$lib lacks [llength $missing] pins of the abstract, [lindex $missing 0] the first"
    }
    set arcs [llength [[$library find_liberty_cell $cell] timing_arc_sets]]
    puts [format "readback %s: cell %s, %d of %d abstract pins, %d timing arc sets" \
        [file tail $lib] $cell [expr {[llength $signals] - [llength $missing]}] [llength $signals] $arcs]
}

if {$failures} {
    exit 1
}
puts "PASS the column abstract and its timing views read back"
