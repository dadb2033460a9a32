# the fabric budgets counted from the clk_fab port, as if the insertion were left out; the AHB-Lite
# inputs then arrive that much early, and check_timing must report hold
lassign $argv source target
set file [open $source]
set text [read $file]
close $file
set count [regsub {set clk_fab_insertion \[dict get \{[^\}]*\}} $text {set clk_fab_insertion [dict get {slow 0.0 typ 0.0 fast 0.0}} text]
if {$count != 1} {
  error "sdc_budget_at_port: no clk_fab insertion in $source"
}
set file [open $target w]
puts -nonewline $file $text
close $file
