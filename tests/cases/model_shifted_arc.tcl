# copy of a Liberty model with the latest rising arrival of one output made 2 ps earlier, which
# the comparison with the block must find
lassign $argv source target pin
set file [open $source]
set text [read $file]
close $file

set start [string first "pin(\"$pin\")" $text]
set arc [string first "cell_rise(" $text $start]
set values [string first "values(" $text $arc]
set end [string first ");" $text $values]
if {$start < 0 || $arc < 0 || $values < 0 || $end < 0} {
  error "$source has no rising arc at $pin"
}
set table [string range $text $values $end]
set shifted [regsub -all {[-0-9]+\.[0-9]+} [string map {\\ \\\\} $table] {[format %.4f [expr {\0 - 2.0}]]}]
set text [string replace $text $values $end [subst $shifted]]

set file [open $target w]
puts -nonewline $file $text
close $file
