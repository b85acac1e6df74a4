# ----------------------------------------------------------------------------
# readback_spef.tcl  Wrapper parasitics of the block's port nets
# ----------------------------------------------------------------------------
# Usage: tclsh scripts/readback_spef.tcl BLOCK_SPEF WRAPPER_SPEF
#
# With the block's SPEF read under -path u_block, a port net's wire is
# annotated on the block's inner net, while the delay calculator looks it up
# on the wrapper's net, where the driver or the load sits. Each port net is
# therefore written again as a wrapper net, with the wrapper's driver or
# capture register pin in place of the port. Coupling is grounded, as the
# timing session does by default.

lassign $argv source target

proc wrapper_pin {port direction} {
    if {$port in {clk aclk}} {
        return [list ${port}_block_buffer:X O]
    }
    set label [regsub {\[(\d+)\]$} $port {_\1}]
    if {$direction eq "I"} {
        return [list drive_$label:X O]
    }
    return [list capture_$label:D I]
}

set in [open $source]
set header {}
set names [dict create]
set ports [dict create]
set section ""
set nets {}
set net ""
while {[gets $in line] >= 0} {
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET|CONN|CAP|RES|END)\M} $line -> keyword]} {
        set section $keyword
    }
    switch -- $section {
        "" {
            if {[string match {\*DESIGN *} $line]} {
                set line {*DESIGN "chip_wrapper"}
            }
            lappend header $line
        }
        NAME_MAP {
            if {[regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
                dict set names $key $name
            }
        }
        PORTS {
            if {[regexp {^(\S+)\s+([IOB])} $line -> port direction]} {
                dict set ports $port $direction
            }
        }
        D_NET {
            regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total
            set record [dict create net $net total $total conn {} cap {} res {} port ""]
        }
        CONN {
            if {[regexp {^\*P\s+(\S+)\s+([IOB])} $line -> port direction]} {
                dict set record port $port
            } elseif {[regexp {^\*I\s} $line]} {
                dict lappend record conn $line
            }
        }
        CAP {
            if {[regexp {^\d+\s} $line]} {
                dict lappend record cap [lrange $line 1 end]
            }
        }
        RES {
            if {[regexp {^\d+\s} $line]} {
                dict lappend record res [lrange $line 1 end]
            }
        }
        END {
            if {$net ne "" && [dict get $record port] ne ""} {
                lappend nets $record
            }
            set net ""
        }
    }
}
close $in
if {[llength $nets] == 0} {
    error "readback_spef: no port nets found in $source"
}

# Node names: the port becomes the wrapper pin, inner nodes move to the
# wrapper net, and instance pins get the block's instance path.
proc node {name net port pin wrapper_net} {
    global names
    if {$name eq $port} {
        return $pin
    }
    if {[regexp {^(\*\d+)(:.*)$} $name -> key rest]} {
        if {$key eq $net} {
            return $wrapper_net$rest
        }
        if {[dict exists $names $key]} {
            return u_block/[dict get $names $key]$rest
        }
    }
    return ""
}

set out [open $target w]
puts $out [join $header \n]
puts $out ""
set written 0
foreach record $nets {
    set net  [dict get $record net]
    set port [dict get $record port]
    lassign [wrapper_pin $port [dict get $ports $port]] pin direction
    set wrapper_net block_$port
    set own [list $pin]

    puts $out "*D_NET $wrapper_net [dict get $record total]"
    puts $out "*CONN"
    puts $out "*I $pin $direction"
    foreach line [dict get $record conn] {
        set fields [lrange $line 1 end]
        set mapped [node [lindex $fields 0] $net $port $pin $wrapper_net]
        lappend own $mapped
        puts $out "*I $mapped [lrange $fields 1 end]"
    }

    puts $out "*CAP"
    set index 0
    foreach fields [dict get $record cap] {
        if {[llength $fields] == 2} {
            lassign $fields name value
            set mapped [node $name $net $port $pin $wrapper_net]
        } else {
            lassign $fields first second value
            set mapped [node $first $net $port $pin $wrapper_net]
            if {[string first $wrapper_net: $mapped] != 0 && $mapped ni $own} {
                set mapped [node $second $net $port $pin $wrapper_net]
            }
            if {$value == 0.0} {
                continue
            }
        }
        if {$mapped eq ""} {
            error "readback_spef: node $fields of [dict get $names $net] is not on its net"
        }
        puts $out "[incr index] $mapped $value"
    }

    puts $out "*RES"
    set index 0
    foreach fields [dict get $record res] {
        lassign $fields first second value
        puts $out "[incr index] [node $first $net $port $pin $wrapper_net] [node $second $net $port $pin $wrapper_net] $value"
    }
    puts $out "*END"
    puts $out ""
    incr written
}
close $out
puts "readback_spef: $written port nets written to $target"
