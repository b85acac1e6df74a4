# ----------------------------------------------------------------------------
# scan_shift_bench.tcl  Scan shift testbench from netlist and chain listing
# ----------------------------------------------------------------------------
# Usage: tclsh scan_shift_bench.tcl NETLIST CHAINS BENCH

lassign $argv netlist_file chains_file bench_file
set top         westbury_zdr
# Any drive strength of the scan flop, since repair resizes some
set scan_master {sg13g2_sdfrbpq?_[0-9]+}

# ----------------------------------------------------------------------------
# Netlist ports and scan flops
# ----------------------------------------------------------------------------
set handle [open $netlist_file]
set text [read $handle]
close $handle

if {![regexp "module\\s+$top\\s*\\(" $text]} {
    puts stderr "no module $top in $netlist_file"
    exit 1
}

set ports {}
set scan_width 0
foreach {match direction range name} [regexp -all -inline -line \
        {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
    lappend ports $direction $range $name
    if {$name eq "scan_in"} {
        regexp {\[(\d+):0\]} $range -> msb
        set scan_width [expr {$msb + 1}]
    }
}
if {$scan_width == 0} {
    puts stderr "no scan_in bus in $netlist_file"
    exit 1
}

set netlist_flops [dict create]
foreach {match name} [regexp -all -inline -line \
        "^\\s*$scan_master\\s+\\\\?(\\S+)\\s*\\(" $text] {
    dict set netlist_flops $name 1
}
unset text

# ----------------------------------------------------------------------------
# Chain listing
# ----------------------------------------------------------------------------
# Instance names in the listing escape brackets with a backslash.
set handle [open $chains_file]
gets $handle header
if {$header ne "chain\tclock\tposition\tinstance"} {
    puts stderr "unexpected header in $chains_file: $header"
    exit 1
}

set errors    0
set listed    [dict create]
set positions [dict create]
set clocks    [dict create]
set members   [dict create]
while {[gets $handle line] >= 0} {
    if {$line eq ""} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} {
        puts stderr "unparsed line in $chains_file: $line"
        exit 1
    }
    lassign $fields chain clock position instance
    if {![string is integer -strict $chain] || ![string is integer -strict $position]} {
        puts stderr "unparsed line in $chains_file: $line"
        exit 1
    }
    set instance [string map {\\ {}} $instance]
    if {![dict exists $netlist_flops $instance]} {
        puts stderr "listed instance $instance is not a scan flop in the netlist"
        incr errors
    }
    if {[dict exists $listed $instance]} {
        puts stderr "instance $instance is listed twice"
        incr errors
    }
    dict set listed $instance 1
    dict lappend positions $chain $position
    dict set members $chain $position $instance
    if {[dict exists $clocks $chain] && [dict get $clocks $chain] ne $clock} {
        puts stderr "chain $chain is listed on more than one clock"
        incr errors
    }
    dict set clocks $chain $clock
}
close $handle

foreach name [dict keys $netlist_flops] {
    if {![dict exists $listed $name]} {
        puts stderr "scan flop $name is on no listed chain"
        incr errors
    }
}

set lengths {}
set names {}
for {set chain 0} {$chain < $scan_width} {incr chain} {
    if {![dict exists $positions $chain]} {
        puts stderr "chain $chain is not listed"
        exit 1
    }
    set order [lsort -integer [dict get $positions $chain]]
    set length [llength $order]
    if {[lindex $order 0] != 0 || [lindex $order end] != $length - 1 \
            || [llength [lsort -unique -integer $order]] != $length} {
        puts stderr "chain $chain positions are not 0 to [expr {$length - 1}] once each"
        incr errors
    }
    lappend lengths $length
    lappend names "\"[dict get $clocks $chain]\""
}
if {[dict size $positions] != $scan_width} {
    puts stderr "listing holds [dict size $positions] chains, scan_in has $scan_width bits"
    incr errors
}
if {$errors > 0} {
    exit 1
}

# Twice the longest chain, so that a chain up to that length is still found
set longest      [tcl::mathfunc::max {*}$lengths]
set check_margin 64
set cycles       [expr {2 * $longest + $check_margin}]

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
set held {
    scan_en   1'b1
    test_mode 1'b1
    rst_n     1'b1
    aresetn   1'b1
}

set declarations {}
foreach {direction range name} $ports {
    if {$direction eq "output"} {
        lappend declarations [format "  wire  %-7s %s;" $range $name]
        continue
    }
    set value "'0"
    if {[dict exists $held $name]} {
        set value [dict get $held $name]
    } elseif {$name in {clk aclk}} {
        set value "1'b0"
    }
    lappend declarations [format "  logic %-7s %-15s = %s;" $range $name $value]
}

set samples {}
dict for {chain chain_members} $members {
    dict for {position instance} $chain_members {
        lappend samples "    flop_state\[$chain\]\[$position\]\[snapshot\] = dut.\\$instance .Q;"
    }
}

set handle [open $bench_file w]
puts $handle [string map [list \
    @CHAINS@       $scan_width \
    @LENGTHS@      [join $lengths {, }] \
    @CLOCKS@       [join $names {, }] \
    @CYCLES@       $cycles \
    @MARGIN@       $check_margin \
    @LONGEST@      $longest \
    @SAMPLES@      [join $samples \n] \
    @DECLARATIONS@ [join $declarations \n] \
    @TOP@          $top] {// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift testbench, written by scan_shift_bench.tcl
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------
  localparam int    CHAINS          = @CHAINS@;
  localparam int    LENGTH [CHAINS] = '{@LENGTHS@};
  localparam string CLOCK  [CHAINS] = '{@CLOCKS@};
  localparam int    CYCLES          = @CYCLES@;
  localparam int    MARGIN          = @MARGIN@;
  localparam int    LONGEST         = @LONGEST@;
  localparam int    SNAPSHOTS       = 16;

  // --------------------------------------------------------------------------
  // Ports in shift mode
  // --------------------------------------------------------------------------
@DECLARATIONS@

  @TOP@ dut (.*);

  // Both clocks at 50 ns, in phase
  always #25 begin
    clk  = ~clk;
    aclk = ~aclk;
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Each chain takes its own PRBS31 sequence. The input changes and the output
  // is sampled at the falling edge, so sample n holds what shift edge n left.
  logic [30:0] prbs     [CHAINS];
  bit          sent     [CHAINS][CYCLES];
  bit          received [CHAINS][CYCLES];
  bit          flop_state [CHAINS][LONGEST][SNAPSHOTS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      prbs[chain] = 31'h2545F491 ^ (31'(chain + 1) << 9);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle]     = prbs[chain][30];
        scan_in[chain]         = prbs[chain][30];
        prbs[chain]            = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
      end
      if (cycle >= CYCLES - SNAPSHOTS)
        sample_flops(cycle - (CYCLES - SNAPSHOTS));
    end

    check_chains();
  end

  // Listed flops by chain and position
  task automatic sample_flops(int snapshot);
@SAMPLES@
  endtask

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  // The measured length is the smallest delay at which every later sample
  // equals the bit sent that many cycles before, so a chain that delivers its
  // pattern early is measured short. At least MARGIN bits must agree.
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (received[chain][cycle] != sent[chain][cycle - delay])
        count++;
    return count;
  endfunction

  // After shift edge n the flop at position p holds the bit sent in cycle
  // n - 1 - p, so the listed order is checked along with the length.
  function automatic int misplaced(int chain);
    int count = 0;
    for (int position = 0; position < LENGTH[chain]; position++) begin
      bit wrong = 0;
      for (int snapshot = 0; snapshot < SNAPSHOTS; snapshot++)
        if (flop_state[chain][position][snapshot]
            != sent[chain][CYCLES - SNAPSHOTS + snapshot - 1 - position])
          wrong = 1;
      count += int'(wrong);
    end
    return count;
  endfunction

  task automatic check_chains();
    int failed = 0;

    $display("%-6s %-6s %8s %9s %6s %7s %10s  %s",
             "chain", "clock", "length", "measured", "bits", "errors", "misplaced", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  measured = -1;
      int  errors   = mismatches(chain, LENGTH[chain]);
      int  bits     = CYCLES - LENGTH[chain];
      int  moved    = misplaced(chain);
      bit  passed;
      for (int delay = 0; delay <= CYCLES - MARGIN && measured < 0; delay++)
        if (mismatches(chain, delay) == 0)
          measured = delay;
      passed = measured == LENGTH[chain] && errors == 0 && moved == 0;
      if (!passed)
        failed++;
      $display("%-6d %-6s %8d %9s %6d %7d %10d  %s",
               chain, CLOCK[chain], LENGTH[chain],
               measured < 0 ? "none" : $sformatf("%0d", measured),
               bits, errors, moved, passed ? "PASS" : "FAIL");
    end

    if (failed == 0) begin
      $display("scan shift PASS, %0d chains", CHAINS);
      $finish;
    end else begin
      $display("scan shift FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
  endtask

endmodule}]
close $handle
