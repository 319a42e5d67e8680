# Checks of the placed block

set input_stage $::env(ZTU_CHECK_STAGE)
source [file join $::env(ZTU_FLOW_DIR) setup.tcl]
set failures 0

# Check for unconstrained endpoints, unclocked registers and loops
set report [file join $::env(ZTU_BUILD) check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
if {[file size $report] > 0} {
  puts "FAIL constraints leave gaps, see $report"
  incr failures
} else {
  puts "PASS every endpoint is constrained and every register clocked"
}

# Check that every macro is placed, fixed and inside the core
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || !$inside} {
    puts "FAIL macro [$inst getName] is [$inst getPlacementStatus] at [$inst getOrient], inside core $inside"
    incr failures
  }
}

# Check that placement is legal
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  incr failures
} else {
  puts "PASS placement is legal"
}

# Check that every supply shape and pin is connected
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL supply $net: $message"
    incr failures
  } else {
    puts "PASS supply $net is connected"
  }
}

if {$failures > 0} {
  error "$failures layout checks failed"
}
