#!/usr/bin/env tclsh

lassign $argv rtl_file out_file
if {$out_file eq ""} {
  puts stderr "usage: pin_order.tcl RTL_FILE OUTPUT_FILE"
  exit 2
}

# PORT DECLARATIONS
set channel [open $rtl_file r]
set text [read $channel]
close $channel

set ports {}
foreach line [split $text "\n"] {
  set line [regsub {//.*$} $line ""]
  if {[regexp {^\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)} $line -> direction range msb lsb name]} {
    if {$range eq ""} {
      set msb ""
      set lsb ""
    }
    lappend ports [list $name $direction $msb $lsb]
  }
}

# SOUTH EDGE, WEST TO EAST
# Order of the MAC datapath: the descriptor input, then link by link its
# MPDU output and block-ack input, each from valid and ready to bit 0 up.
set groups [list qm_desc]
for {set link 0} {$link < 4} {incr link} {
  lappend groups mpdu$link ba$link
}

set order {}
foreach group $groups {
  set found 0
  foreach port $ports {
    lassign $port name direction msb lsb
    if {![string match "${group}_*" $name]} {
      continue
    }
    incr found
    if {$msb eq ""} {
      lappend order [list $name $direction $group]
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend order [list "$name\[$bit\]" $direction $group]
      }
    }
  }
  if {$found == 0} {
    puts stderr "pin_order: no port of group $group in $rtl_file"
    exit 1
  }
}

file mkdir [file dirname $out_file]
set channel [open $out_file w]
foreach entry $order {
  puts $channel [join $entry " "]
}
close $channel
puts "pin_order: [llength $order] south pins written to $out_file"
