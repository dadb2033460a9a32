# the slow model handed over as the fast view, so that hold at the chip would be judged on slow
# clock-to-output times; compare_ports at the fast corner must report output hold
lassign $argv source target
file copy -force $source $target
