source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl

# One extraction with the kit's rules, written for every corner with its capacitance spread.
read_kit_lefs $extra_lefs
read_corners {slow typ fast}
read_db $build/final.odb
extract_corner_parasitics $::env(HANDOFF)/$design
foreach corner {slow typ fast} {
    puts "spef: $::env(HANDOFF)/${design}_$corner.spef"
}
