# ----------------------------------------------------------------------------
# ci_checks.tcl  Constraint and supply checks on a placed database
# ----------------------------------------------------------------------------
# Fails on an SDC object that matches nothing, an unconstrained endpoint or
# input, and a supply pin left unconnected. Reads PLACED_DB.

source $::env(FLOW_DIR)/lib/common.tcl
read_db $::env(PLACED_DB)

set problems 0

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
sta::redirect_string_begin
read_sdc $func_sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
foreach line [split $sdc_messages \n] {
    if {[regexp {not found|matches no} $line]} {
        puts "FAIL  constraint matches nothing: $line"
        incr problems
    }
}

sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages

# An asynchronous input carries set_max_delay in place of an input delay. Its
# port and the first flop behind it pass when a bounded path reaches them.
proc bounded_by_max_delay {kind name} {
    if {$kind eq "port"} {
        set target [list -from [get_ports $name]]
    } else {
        set target [list -to [get_pins $name]]
    }
    sta::redirect_string_begin
    report_checks {*}$target -path_delay max
    set report [sta::redirect_string_end]
    return [regexp {max_delay} $report]
}

set kind ""
foreach line [split $setup_messages \n] {
    if {[regexp {^Warning: (.*)$} $line -> message]} {
        set kind other
        if {[regexp {input ports missing set_input_delay} $message]} {
            set kind port
        } elseif {[regexp {unconstrained endpoints} $message]} {
            set kind pin
        } else {
            puts "FAIL  $message"
            incr problems
        }
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind in {port pin}} {
        if {![bounded_by_max_delay $kind $name]} {
            puts "FAIL  unconstrained $kind $name"
            incr problems
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set block      [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    puts "FAIL  $unconnected supply pins are not connected"
    incr problems
}

if {$problems > 0} {
    puts "ci_checks: $problems failures"
    exit 1
}
puts "ci_checks: constraints and supplies clean"
