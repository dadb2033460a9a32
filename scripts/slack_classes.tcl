# worst setup slack by kind of endpoint: count reads, FIFO reads and the rest of each clock's registers
proc slack_classes {label} {
  set classes {}
  foreach clock {clk_core clk_tdc clk_fab} {
    foreach pin [all_registers -clock $clock -data_pins] {
      set name [get_full_name $pin]
      if {[string match {*.u_stage.capture\[*/D} $name]} {
        set class count_read
      } elseif {[string match {u_tag_fifo.u_read_side.data\[*/D} $name]} {
        set class fifo_read
      } else {
        set class ${clock}_other
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e3} {
        continue
      }
      if {![dict exists $classes $class] || $slack < [lindex [dict get $classes $class] 0]} {
        dict set classes $class [list $slack $name]
      }
    }
  }
  foreach class {count_read fifo_read clk_core_other clk_tdc_other clk_fab_other} {
    if {![dict exists $classes $class]} {
      puts "FAIL: slack_classes $label: no endpoint of $class"
      continue
    }
    lassign [dict get $classes $class] slack name
    puts [format "slack_classes\t%s\t%s\t%.3f\t%s" $label $class $slack $name]
  }
}
