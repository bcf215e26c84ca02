source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count 4

# newest database of the level
set database ""
foreach stage {final 5_route 4_cts 3_place} {
    if {[file exists $build/$stage.odb]} {
        set database $build/$stage.odb
        break
    }
}
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
if {$database eq "" || ![file exists $database]} {
    utl::error FLW 20 "no database of $::env(LEVEL) under $build"
}

set out $::env(VIEWS)
file mkdir $out
read_kit_lefs $extra_lefs
read_corners $corners $extra_libs
read_db $database
set_kit_parasitics

write_verilog $out/$::env(LEVEL).v

# The estimate has one RC set, so the slow and fast files differ only in name.
estimate_parasitics -placement -spef_file $out/$::env(LEVEL).spef
foreach corner $corners {
    file copy -force $out/$::env(LEVEL).spef $out/$::env(LEVEL)_$corner.spef
}
file delete $out/$::env(LEVEL).spef

set stage [file rootname [file tail $database]]
set file [open $out/$::env(LEVEL).stage w]
puts $file $stage
close $file
puts "views: $::env(LEVEL) from $database"
