# kept nets of a routed database, with the pins they drive, for the coupling table
read_db $::env(CROSSTALK_ODB)
set block [ord::get_db_block]

set out [open $::env(CROSSTALK_OUT) w]
puts $out "net\tkept\tsignal_type\tdriver\tloads\tload_pins"
set count 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set driver ""
  set pins {}
  foreach term [$net getITerms] {
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {[$term isOutputSignal]} {
      set driver $name
    } elseif {[$term isInputSignal]} {
      lappend pins [[$term getMTerm] getName]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { set driver [$port getName] }
  }
  set kinds [lsort -unique $pins]
  set watched [expr {[$net isDoNotTouch] || $type eq "CLOCK"
    || [llength [lsearch -all -regexp $kinds {^(RESET_B|SCE|CLK|GATE|A_|B_)}]] > 0}]
  if {!$watched} continue
  puts $out "[$net getName]\t[$net isDoNotTouch]\t$type\t$driver\t[llength $pins]\t[join $kinds ,]"
  incr count
}
close $out
if {$count == 0} {
  error "crosstalk_nets: no kept, clock, reset, scan enable or macro net in $::env(CROSSTALK_ODB)"
}
puts "crosstalk_nets: $count nets"
