yosys -import

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set top [lindex $argv 0]

read_slang $root/rtl/cbs_pkg.sv $root/rtl/cbs_cordic.sv $root/rtl/cbs_cross_power_multiply.sv $root/rtl/cbs_cross_power.sv --top $top
synth -top $top -flatten
chformal -remove
dfflibmap -liberty $liberty
abc -D 8510 -liberty $liberty -script "+strash;&get,-n;&dch,-f;&nf,{D};&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
opt_clean
tee -o size_$top.txt stat -liberty $liberty
