# ABOMEY-IQP flow checks for CI

source $::env(FLOW_DIR)/setup.tcl
load_stage global_place
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    puts "check: FAIL $message"
    incr ::failures
}

# Read functional constraints as sign-off does
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc

# Find unconstrained endpoints
# An endpoint that only a set_max_delay from an unclocked port bounds (the core reset synchronizer) has a finite
# slack and counts as constrained.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [sta::redirect_string_end]
set unconstrained 0
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object ne "" && [get_property $object slack_max] < 1e6} {
        continue
    }
    puts "check: unconstrained $name"
    incr unconstrained
}
if {$unconstrained} {
    fail "$unconstrained unconstrained endpoints"
} else {
    puts "check: every endpoint constrained"
}
foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*(clock|loop).*)$} $line -> message]} {
        fail $message
    }
}

# Read shift constraints for unmatched names
read_sdc $::env(FLOW_DIR)/../constraints/shift.sdc

# Check macro placement
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            fail "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check: [llength $boxes] macros placed"

# Check supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
}
if {$open_supplies} {
    fail "$open_supplies unconnected supply pins"
} else {
    puts "check: every supply pin connected"
}
# Cells are not on their rows before legalization, so only the grid shapes are checked here.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "$net grid: $message"
    } else {
        puts "check: $net grid connected"
    }
}

if {$failures} {
    error "check: $failures failures"
}
puts "check: PASS"
