# Slice constraints with two faults

# Drop the feedthrough output budget, which leaves ft_out unconstrained
set channel [open constraints/pmon_slice.sdc]
set text [read $channel]
close $channel
eval [regsub -line -all {^set_budget output \[get_ports \{ft_out.*$} $text {}]

# Name a port that does not exist
set_false_path -hold -from [get_ports no_such_port]
