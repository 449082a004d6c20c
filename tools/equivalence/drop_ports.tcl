lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# the first module header holds the port list
set start [string first "module " $text]
set end [string first ";" $text $start]
set header [string range $text $start $end]
foreach port $ports {
    if {![regsub -- "\\s*,\\s*\\\\?$port\\s*(?=\[,)\])" $header "" header] &&
        ![regsub -- "\\\\?$port\\s*,\\s*" $header "" header]} {
        puts stderr "drop_ports: $port is not in the port list of $source"
        exit 1
    }
}
set text [string replace $text $start $end $header]

# declarations become wires so that the inner nets stay connected
foreach port $ports {
    if {![regsub -line -- "^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]+\\\]\\s*)?\\\\?$port\\s*;)" $text {\1wire\2} text]} {
        puts stderr "drop_ports: no output declaration of $port in $source"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
