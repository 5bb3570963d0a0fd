# Floorplan and scan targets
#
# Run in openroad with LEVEL (wre_tile or wre_engine), LEFS (technology LEF
# first), DEF (the placed layout) and optionally FLOORPLAN_DEF (the layout
# right after the floorplan, for the starting utilization) in the
# environment. Every item prints PASS or FAIL; the script exits 1 on any
# failure and 2 when it cannot judge.

set failures 0
set level $::env(LEVEL)

proc result {ok item text} {
    global failures
    if {$ok} {
        puts [format "PASS  %-28s %s" $item $text]
    } else {
        puts [format "FAIL  %-28s %s" $item $text]
        incr failures
    }
}

proc cannot {text} {
    puts "ERROR $text"
    exit 2
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] \
          && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Targets from the specification
set targets {
    wre_tile   {aspect 1.3 utilization 66.0 top_layer M6 chains 7}
    wre_engine {aspect 1.2 utilization {} top_layer M7 chains 99}
}
if {![dict exists $targets $level]} { cannot "unknown level $level" }
set target [dict get $targets $level]
set max_chain 500
set slvt_share_max 32.0
set hold_share_max 7.0
set channel_max_um 12.0
set keepout_um 40.0

# Read the layout
if {![info exists ::env(LEFS)] || [llength $::env(LEFS)] == 0} { cannot "no LEF files given" }
foreach lef $::env(LEFS) {
    if {![file exists $lef]} { cannot "missing LEF $lef" }
    read_lef $lef
}
if {![file exists $::env(DEF)]} { cannot "missing DEF $::env(DEF)" }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
set die_w [um [expr {[lindex $die 2] - [lindex $die 0]}]]
set die_h [um [expr {[lindex $die 3] - [lindex $die 1]}]]
puts [format "Read %s: die %.2f x %.2f um" $::env(DEF) $die_w $die_h]

# Check the outline's aspect ratio
set aspect [expr {$die_w / $die_h}]
set want [dict get $target aspect]
result [expr {abs($aspect - $want) <= 0.02 * $want}] outline/aspect \
    [format "%.3f (target %.1f:1)" $aspect $want]

# Sort instances
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK" || [string match "BLOCK*" $type]} {
        lappend macros $inst
    } elseif {$type eq "CORE"} {
        lappend cells $inst
    }
}
puts "Found [llength $cells] logic cells and [llength $macros] macros"
if {[llength $cells] == 0} { cannot "no logic cells in $::env(DEF)" }

proc area_um2 {inst} {
    set master [$inst getMaster]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Check every instance is placed
set unplaced 0
foreach inst [concat $cells $macros] {
    if {![$inst isPlaced]} { incr unplaced }
}
result [expr {$unplaced == 0}] placement/placed "$unplaced instances not placed"

# Check the starting utilization from the floorplan's netlist
if {[dict get $target utilization] ne ""} {
    if {![info exists ::env(FLOORPLAN_UTILIZATION)]} { cannot "FLOORPLAN_UTILIZATION not given" }
    set util $::env(FLOORPLAN_UTILIZATION)
    set want [dict get $target utilization]
    result [expr {abs($util - $want) <= 1.0}] floorplan/utilization \
        [format "%.1f%% at the floorplan (target %.0f%%)" $util $want]
}
set core_area [expr {[um [expr {[lindex $core 2] - [lindex $core 0]}]] * [um [expr {[lindex $core 3] - [lindex $core 1]}]]}]
set cell_area 0.0
foreach inst $cells { set cell_area [expr {$cell_area + [area_um2 $inst]}] }
set macro_area 0.0
foreach inst $macros { set macro_area [expr {$macro_area + [area_um2 $inst]}] }
puts [format "Placed utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Check the SLVT share of cells
set slvt 0
foreach inst $cells {
    if {[string match "*_SL" [[$inst getMaster] getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
result [expr {$share <= $slvt_share_max}] cells/slvt_share \
    [format "%.1f%% of %d cells (limit %.0f%%)" $share [llength $cells] $slvt_share_max]

# Check the hold-buffer share of the cell area
if {$level eq "wre_tile"} {
    set hold_area 0.0
    foreach inst $cells {
        if {[string match "hold*" [$inst getName]]} { set hold_area [expr {$hold_area + [area_um2 $inst]}] }
    }
    set share [expr {100.0 * $hold_area / $cell_area}]
    result [expr {$share < $hold_share_max}] cells/hold_buffer_area \
        [format "%.2f%% of the cell area (limit %.0f%%)" $share $hold_share_max]
}

# Check the routing layer setting
if {[info exists ::env(MAX_ROUTING_LAYER)]} {
    set want [dict get $target top_layer]
    result [expr {$::env(MAX_ROUTING_LAYER) eq $want}] routing/top_layer \
        "$::env(MAX_ROUTING_LAYER) (target $want)"
} else {
    cannot "MAX_ROUTING_LAYER not given"
}

# Find the edge a box lies on
proc edge_of {box} {
    global die
    set gaps [list \
        west [expr {[lindex $box 0] - [lindex $die 0]}] \
        east [expr {[lindex $die 2] - [lindex $box 2]}] \
        south [expr {[lindex $box 1] - [lindex $die 1]}] \
        north [expr {[lindex $die 3] - [lindex $box 3]}]]
    set best ""
    set least ""
    foreach {side gap} $gaps {
        if {$least eq "" || $gap < $least} {
            set least $gap
            set best $side
        }
    }
    return $best
}

# Check pin sides
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bbox [$bterm getBBox]
    if {$bbox eq "NULL"} { lappend wrong "$name:unplaced"; continue }
    set side [edge_of [box_of $bbox]]
    if {$level eq "wre_tile"} {
        set want south
    } elseif {[string match "src_*" $name]} {
        set want west
    } elseif {[string match "res_*" $name]} {
        set want east
    } else {
        set want south
    }
    incr pins
    if {$side ne $want} { lappend wrong "$name:$side" }
}
result [expr {[llength $wrong] == 0 && $pins > 0}] pins/sides \
    "$pins signal pins, [llength $wrong] on a wrong edge [lrange $wrong 0 5]"

# Find the side of a macro that holds its signal pins
proc pin_side {inst} {
    set box [box_of [$inst getBBox]]
    set cx [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
    set cy [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sx [expr {$sx + ([$pin xMin] + [$pin xMax]) / 2.0 - $cx}]
        set sy [expr {$sy + ([$pin yMin] + [$pin yMax]) / 2.0 - $cy}]
        incr count
    }
    if {$count == 0} { return none }
    set sx [expr {$sx / $count / ([lindex $box 2] - [lindex $box 0])}]
    set sy [expr {$sy / $count / ([lindex $box 3] - [lindex $box 1])}]
    if {abs($sx) > abs($sy)} {
        return [expr {$sx < 0 ? "west" : "east"}]
    }
    return [expr {$sy < 0 ? "south" : "north"}]
}

if {$level eq "wre_tile"} {
    # Check the waveform memory sits in the south-east corner facing the logic
    if {[llength $macros] != 1} {
        result 0 macros/count "[llength $macros] macros, expected 1"
    } else {
        set memory [lindex $macros 0]
        set box [box_of [$memory getBBox]]
        set east_gap [um [expr {[lindex $core 2] - [lindex $box 2]}]]
        set south_gap [um [expr {[lindex $box 1] - [lindex $core 1]}]]
        result [expr {$east_gap >= 0 && $east_gap <= 2.0 && $south_gap >= 0 && $south_gap <= 2.0}] \
            macros/memory_corner [format "%.2f um from the core's east edge, %.2f um from its south edge" $east_gap $south_gap]
        set side [pin_side $memory]
        result [expr {$side in {west north}}] macros/memory_pins "pins face $side ([$memory getOrient])"
    }
} else {
    # Sort tiles into the slot grid
    set tiles {}
    set memories {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "wre_tile"} {
            lappend tiles $inst
        } else {
            lappend memories $inst
        }
    }
    result [expr {[llength $tiles] == 12}] macros/tiles "[llength $tiles] tiles"
    result [expr {[llength $memories] == 5}] macros/memories "[llength $memories] memories"
    set xs {}
    set ys {}
    foreach inst $tiles {
        set box [box_of [$inst getBBox]]
        lappend xs [lindex $box 0]
        lappend ys [lindex $box 1]
    }
    set columns [lsort -integer -unique $xs]
    set rows [lsort -integer -decreasing -unique $ys]
    result [expr {[llength $columns] == 4 && [llength $rows] == 4}] macros/grid \
        "[llength $columns] columns and [llength $rows] rows of tiles"

    # Check orientations: pins toward the centre through at most one channel
    set wrong {}
    foreach inst $tiles {
        set box [box_of [$inst getBBox]]
        set column [lsearch $columns [lindex $box 0]]
        set row [lsearch $rows [lindex $box 1]]
        if {$row == 0 || ($row in {1 2} && $column in {0 3})} {
            set want south
        } else {
            set want north
        }
        set side [pin_side $inst]
        if {$side ne $want} { lappend wrong "[$inst getName]:$side" }
    }
    result [expr {[llength $wrong] == 0}] macros/tile_orientation "[llength $wrong] tiles facing the wrong way $wrong"

    # Check channel widths between each tile and its nearest neighbour east and
    # north; a gap wider than a tile is the hub, not a channel
    set widest 0.0
    set bad {}
    foreach a $tiles {
        set box_a [box_of [$a getBBox]]
        set east ""
        set north ""
        foreach b $tiles {
            if {$a eq $b} continue
            set box_b [box_of [$b getBBox]]
            set same_row [expr {[lindex $box_a 1] < [lindex $box_b 3] && [lindex $box_b 1] < [lindex $box_a 3]}]
            set same_column [expr {[lindex $box_a 0] < [lindex $box_b 2] && [lindex $box_b 0] < [lindex $box_a 2]}]
            if {$same_row && [lindex $box_b 0] >= [lindex $box_a 2]} {
                set gap [um [expr {[lindex $box_b 0] - [lindex $box_a 2]}]]
                if {$east eq "" || $gap < $east} { set east $gap }
            }
            if {$same_column && [lindex $box_b 1] >= [lindex $box_a 3]} {
                set gap [um [expr {[lindex $box_b 1] - [lindex $box_a 3]}]]
                if {$north eq "" || $gap < $north} { set north $gap }
            }
        }
        set tile_w [um [expr {[lindex $box_a 2] - [lindex $box_a 0]}]]
        set tile_h [um [expr {[lindex $box_a 3] - [lindex $box_a 1]}]]
        if {$east ne "" && $east > $tile_w} { set east "" }
        if {$north ne "" && $north > $tile_h} { set north "" }
        foreach gap [list $east $north] {
            if {$gap eq ""} continue
            if {$gap > $widest} { set widest $gap }
            if {$gap > $channel_max_um} { lappend bad "[$a getName]:$gap" }
        }
    }
    result [expr {[llength $bad] == 0}] floorplan/channels \
        [format "widest %.2f um (limit %.0f um) %s" $widest $channel_max_um [lrange $bad 0 3]]

    # Check the keep-out: a 40 um square, blocked for cells and M1 to M7
    set keepout ""
    foreach blockage [$block getBlockages] {
        set box [box_of [$blockage getBBox]]
        set w [um [expr {[lindex $box 2] - [lindex $box 0]}]]
        set h [um [expr {[lindex $box 3] - [lindex $box 1]}]]
        if {abs($w - $keepout_um) < 0.5 && abs($h - $keepout_um) < 0.5} { set keepout $box }
    }
    if {$keepout eq ""} {
        result 0 keepout/blockage "no $keepout_um um placement blockage"
    } else {
        result 1 keepout/blockage [format "at (%.1f, %.1f) um" [um [lindex $keepout 0]] [um [lindex $keepout 1]]]
        set inside {}
        foreach inst [concat $cells $macros] {
            if {[overlap [box_of [$inst getBBox]] $keepout]} { lappend inside [$inst getName] }
        }
        result [expr {[llength $inside] == 0}] keepout/cells "[llength $inside] instances inside [lrange $inside 0 3]"
        set layers {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set rect [box_of $box]
            if {[lindex $rect 0] <= [lindex $keepout 0] && [lindex $rect 1] <= [lindex $keepout 1] \
                && [lindex $rect 2] >= [lindex $keepout 2] && [lindex $rect 3] >= [lindex $keepout 3]} {
                lappend layers [$layer getName]
            }
        }
        set missing {}
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {$layer ni $layers} { lappend missing $layer }
        }
        result [expr {[llength $missing] == 0}] keepout/routing "blocked on [lsort -unique $layers], missing $missing"
        set cx [expr {([lindex $keepout 0] + [lindex $keepout 2] - [lindex $die 0] - [lindex $die 2]) / 2.0}]
        set cy [expr {([lindex $keepout 1] + [lindex $keepout 3] - [lindex $die 1] - [lindex $die 3]) / 2.0}]
        result [expr {$cx > 0 && $cy > 0}] keepout/position \
            [format "centre %.1f um east and %.1f um north of the die centre" [um $cx] [um $cy]]
    }
}

# Trace the scan chains from scan_in to scan_out
#
# Repair may hang a chain's next scan input behind buffers on a flop's
# output net, so each hop searches through buffers and inverters.
proc next_in_chain {start} {
    set queue [list $start]
    set visited {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || [string match "scan_in*" $pin]} { return [list pin $iterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
            }
        }
    }
    return {}
}

set expected_chains [dict get $target chains]
set lengths {}
set broken {}
set seen {}
for {set chain 0} {$chain < $expected_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { lappend broken "scan_in\[$chain\]:missing"; continue }
    set net [$port getNet]
    set length 0
    set ended 0
    for {set guard 0} {$guard < 5000 && $net ne "NULL"} {incr guard} {
        set hop [next_in_chain $net]
        if {![llength $hop]} break
        lassign $hop kind found
        if {$kind eq "port"} {
            if {$found ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends at $found" }
            set ended 1
            break
        }
        set inst [$found getInst]
        set pin [[$found getMTerm] getName]
        if {$pin eq "SI"} {
            incr length
            if {[dict exists $seen [$inst getName]]} { lappend broken "chain $chain loops at [$inst getName]"; break }
            dict set seen [$inst getName] 1
            set output [$inst findITerm QN]
        } else {
            # A tile's chain is checked at the tile's own level
            set output [$inst findITerm [string map {scan_in scan_out} $pin]]
        }
        if {$output eq "NULL"} break
        set net [$output getNet]
    }
    if {!$ended} { lappend broken "chain $chain open after $length flops" }
    lappend lengths $length
}
set scan_flops 0
foreach inst $cells {
    if {[string match "SDF*" [[$inst getMaster] getName]]} { incr scan_flops }
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
result [expr {[llength $broken] == 0}] scan/chains_closed "$expected_chains chains, [llength $broken] faults [lrange $broken 0 3]"
result [expr {$longest <= $max_chain && $longest > 0}] scan/chain_length "longest $longest flops (limit $max_chain); lengths $lengths"
result [expr {[dict size $seen] == $scan_flops}] scan/every_flop "[dict size $seen] of $scan_flops scan flops in chains"

if {$failures} {
    puts "LAYOUT CHECK FAIL: $failures items"
    exit 1
}
puts "LAYOUT CHECK PASS"
exit 0
