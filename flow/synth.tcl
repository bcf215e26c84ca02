yosys -import
source flow/lib/kit.tcl

set top $::env(TOP)
set output $::env(OUTPUT)
set cells $kit_cells/lib/$corner_cells(slow).lib
set dont_use {}
foreach cell [concat $dont_use_cells sg13g2_dlygate*] {
    lappend dont_use -dont_use $cell
}

# cells and memories as black boxes
read_liberty -lib $cells
foreach master $sram_masters {
    read_liberty -lib $kit_srams/lib/${master}_$corner_srams(slow).lib
}

set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set frontend [list --top $top]
foreach module $blackboxes {
    lappend frontend --blackboxed-module $module
}
read_slang {*}$frontend {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis with fast adders and booth multipliers
synth -top $top -flatten -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
yosys delete t:\$print
opt -purge

# registers keep the names of the RTL signals
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_*SR*

dfflibmap -liberty $cells {*}$dont_use
opt
setundef -zero

# The abc script maps for delay at the slow corner and inserts no buffers, because placement repairs the drive.
set period_ps [expr {round($::env(PERIOD_NS) * 1000)}]
set constraints [file rootname $output].abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 10.0"
close $handle
abc -liberty $cells {*}$dont_use -constr $constraints -D $period_ps \
    -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

tee -o [file rootname $output].check.rpt check
set libraries [list -liberty $cells]
foreach master $sram_masters {
    lappend libraries -liberty $kit_srams/lib/${master}_$corner_srams(slow).lib
}
tee -o [file rootname $output].stat.rpt stat {*}$libraries
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $output

# The frontend hands a black box the generate variables of its source as parameters,
# which the netlist readers of the placer and timer refuse, so they are dropped.
foreach module $blackboxes {
    set handle [open $output]
    set text [read $handle]
    close $handle
    regsub -all [format {\n(\s*)%s #\((?:\n\s*\.[^\n]*)*\n\s*\) } $module] $text [format "\n\\1%s " $module] text
    set handle [open $output w]
    puts -nonewline $handle $text
    close $handle
}
