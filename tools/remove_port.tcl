#!/usr/bin/env tclsh
# Usage: tclsh remove_port.tcl NETLIST OUT PORT

lassign $argv netlist out port
if {$out eq "" || $port eq ""} {
    puts stderr "usage: remove_port.tcl NETLIST OUT PORT"
    exit 2
}

set channel [open $netlist r]
set text [read $channel]
close $channel

# PORT LIST
# The top's header names the port once, and its declaration follows on a line of its own.
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
if {![regexp [format {[,(]\s*%s\s*[,)]} $port] $header]} {
    puts stderr "$netlist: the module header has no port $port"
    exit 1
}
set header [regsub [format {,\s*%s\s*\)} $port] $header ")"]
set header [regsub [format {,\s*%s\s*,} $port] $header ","]
set header [regsub [format {\(\s*%s\s*,} $port] $header "("]
set text "$header[string range $text [expr {$header_end + 1}] end]"

set declaration [format {\n\s*output\s+(\[[0-9]+:[0-9]+\]\s+)?%s\s*;} $port]
if {[regsub $declaration $text "" text] != 1} {
    puts stderr "$netlist: no single output declaration of $port"
    exit 1
}

# DRIVERS
# Each bit of the port is driven by a cell output, which is left open.
set drivers [regsub -all [format {\.([A-Za-z0-9_]+)\(\s*%s(\[[0-9]+\])?\s*\)} $port] $text {.\1()} text]
if {[string first $port $text] >= 0} {
    set at [string first $port $text]
    puts stderr "$netlist: $port is still used: [string range $text [expr {$at - 60}] [expr {$at + 40}]]"
    exit 1
}

set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "removed $port and $drivers drivers from $netlist"
