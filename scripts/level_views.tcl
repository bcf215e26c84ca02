source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count 4

# the level's most recent database, since a stage that is being rebuilt leaves older ones behind
set database ""
foreach stage {final 5_8_fix 5_7_last 5_6_last 5_5_eco 5_4_eco 5_3_post 5_2_route 5_1_grt 4_cts 3_place} {
    set file $build/$stage.odb
    if {[file exists $file] && ($database eq "" || [file mtime $file] > [file mtime $database])} {
        set database $file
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

# The estimate names a net's inner nodes NET:N, which the SPEF reader takes for pins of an
# instance of the same name, so nets that share a name with an instance are renamed first.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

write_verilog $out/$::env(LEVEL).v

# One file per corner (LEVEL_CORNER.spef), from the single RC set of the platform.
estimate_parasitics -placement -spef_file $out/$::env(LEVEL).spef

set stage [file rootname [file tail $database]]
set file [open $out/$::env(LEVEL).stage w]
puts $file $stage
close $file
puts "views: $::env(LEVEL) from $database"
