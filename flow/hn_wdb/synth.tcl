yosys -import
source flow/hn_wdb/setup.tcl
source flow/lib/kit.tcl

set out $build/synth
file mkdir $out/lib

# ABC reads no compressed Liberty
set libs {}
foreach file [concat [kit_libs SS $flavours] [list [macro_lib]]] {
  set plain $out/lib/[file rootname [file tail $file]]
  if {[file extension $file] eq ".gz"} {
    exec gzip -dc $file > $plain
  } else {
    file copy -force $file $plain
  }
  lappend libs $plain
}
set liberty_args {}
foreach file $libs { lappend liberty_args -liberty $file }
set dont_use_args {}
foreach pattern $synth_dont_use { lappend dont_use_args -dont_use $pattern }

# read
foreach file $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}
yosys read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# generic
synth -top $design -flatten -noabc
opt -purge

# clock gates for registers with an enable; their test enable is tied low
# here and joined to scan_en by the scan insertion step
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $gate_min_flops

# keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# flops
# DFFHQx4 has no scan twin, so the flops map to DFFHQN*
dfflibmap -liberty [seq_lib SS [lindex $flavours 0]] {*}$dont_use_args
opt

# logic, with no adder map and no buffering in ABC
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
setundef -zero
abc -D $clock_period -script flow/hn_wdb/abc.script -constr $constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out/check.txt check
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$design.v

# summary
set stat [tee -q -o $out/stat.txt -s result.string stat {*}$liberty_args]
set counts [dict create cells 0 flops 0 gates 0 macros 0 L 0 R 0 SL 0]
set area 0.0
foreach line [split $stat \n] {
  if {![regexp {^\s*(\d+)\s+(\S+)\s+(\S+)$} $line -> count size cell]} continue
  if {![string is double $size] || $cell eq "cells"} continue
  dict incr counts cells $count
  set area [expr {$area + $size}]
  if {[string match DFF* $cell]} { dict incr counts flops $count }
  if {[string match ICG* $cell]} { dict incr counts gates $count }
  if {$cell eq $macro} { dict incr counts macros $count }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> tag]} { dict incr counts $tag $count }
}
set file [open $out/summary.txt w]
puts $file [format "cells %d (flops %d, clock gates %d, macros %d)" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts gates] [dict get $counts macros]]
puts $file [format "area %.1f um2" $area]
puts $file [format "flavours LVT %d, RVT %d, SLVT %d" [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
close $file
