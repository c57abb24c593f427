# ============================================================================
# eco_metal.tcl : functional patch on spare cells, metal only
# ============================================================================
# Every cell stays where it is: the patch's gates and flops take free spares
# of their own master, pins are reconnected, and only the touched nets are
# routed again. METAL_PLAN names the plan that scripts/eco_plan.py writes.

# ----------------------------------------------------------------------------
# Design, corners and parasitics
# ----------------------------------------------------------------------------
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RESULTS_DIR)/7_eco.odb
set ::clock_tree_built 1
read_sdc $::env(RFC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] .. scripts extracted.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
source $::env(METAL_PLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(METAL_DIR)
read_extracted_spef $out/8_metal_start.spef
utl::report "before: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------
# A spare is free while every input sits on its group's tie net.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_(\w+)$} [$inst getName] -> group kind] || $kind eq "tie"} {
        continue
    }
    set low  [$block findNet ${group}_low]
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && [$iterm getNet] ne $low} {
            set used 1
        }
    }
    if {$used} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set master "$master/[root_port [[$inst findITerm CLK] getNet]]"
    }
    dict lappend free $master $inst
}

# ----------------------------------------------------------------------------
# Patch nets
# ----------------------------------------------------------------------------
# A patch net is a net of the layout (base), the output of a spare flop
# that holds a new register (register), or a new net (new).
# Names as the netlist gives them; the database escapes the brackets of
# flattened arrays but not a bus bit's own
proc db_find {kind name} {
    global block
    set escaped [string map {[ \\[ ] \\]} $name]
    foreach candidate [list $name $escaped [regsub {\\\[([0-9]+)\\\]$} $escaped {[\1]}]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

set nets [dict create]
proc patch_net {name} {
    global nets block
    if {[dict exists $nets $name]} {
        return [dict get $nets $name]
    }
    if {[string match base:* $name]} {
        set net [db_find Net [string range $name 5 end]]
        if {$net eq "NULL"} {
            utl::error FLW 985 "The plan names the net $name, which the layout lacks."
        }
    } else {
        set net [odb::dbNet_create $block eco_$name]
    }
    dict set nets $name $net
    return $net
}

set layout_nets [dict create]
foreach input $eco_inputs {
    lassign $input name kind value
    if {$kind eq "net"} {
        set net [db_find Net $value]
    } else {
        set slash [string last / $value]
        set inst  [db_find Inst [string range $value 0 [expr {$slash - 1}]]]
        set net   NULL
        if {$inst ne "NULL" && [$inst findITerm [string range $value [expr {$slash + 1}] end]] ne "NULL"} {
            set net [[$inst findITerm [string range $value [expr {$slash + 1}] end]] getNet]
        }
    }
    if {$net eq "NULL"} {
        utl::error FLW 981 "The plan's input $name names $value, which the layout lacks."
    }
    dict set nets $name $net
    dict set layout_nets $name 1
}

# Reconnection targets by patch output
set targets [dict create]
set moved   [dict create]
foreach output $eco_outputs {
    lassign $output name inst_name pin
    set inst [db_find Inst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        utl::error FLW 983 "The plan reconnects $inst_name/$pin, which the layout lacks."
    }
    dict lappend targets $name [$inst findITerm $pin]
    dict set moved [$inst findITerm $pin] 1
}

# Gate inputs by output net, and the gate outputs that read each net
proc is_output {master pin} {
    expr {[[[[ord::get_db] findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"}
}

set gate_inputs [dict create]
set readers     [dict create]
foreach cell $eco_cells {
    lassign $cell name master pins
    set inputs  {}
    set outputs {}
    foreach {pin net_name} $pins {
        if {[is_output $master $pin]} {
            lappend outputs $net_name
        } else {
            lappend inputs $net_name
        }
    }
    foreach output $outputs {
        dict set gate_inputs $output $inputs
        foreach input $inputs {
            dict lappend readers $input $output
        }
    }
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# Places are cell centres in database units. A patch net is known by the
# pins it has or will have: those of the layout's net, less the pins that
# the patch moves away, the spares already connected to it, a new
# register's flop, and the pins that it takes over.
set flops     [dict create]
set connected [dict create]

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {point points} {
    set best ""
    foreach other $points {
        set distance [manhattan $point $other]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc net_points {name} {
    global nets layout_nets moved flops connected targets
    set points {}
    if {[string match base:* $name] || [dict exists $layout_nets $name]} {
        set net [patch_net $name]
        foreach iterm [$net getITerms] {
            if {![dict exists $moved $iterm]} {
                lappend points [box_center [[$iterm getInst] getBBox]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend points [box_center [$bterm getBBox]]
        }
    }
    if {[dict exists $flops $name]} {
        lappend points [box_center [[dict get $flops $name] getBBox]]
    }
    if {[dict exists $connected $name]} {
        lappend points {*}[dict get $connected $name]
    }
    if {[dict exists $targets $name]} {
        foreach iterm [dict get $targets $name] {
            lappend points [box_center [[$iterm getInst] getBBox]]
        }
    }
    return $points
}

# The driver's place of a layout net or a placed register's output
proc driver_point {name} {
    global flops layout_nets
    if {[dict exists $flops $name]} {
        return [box_center [[dict get $flops $name] getBBox]]
    }
    if {![string match base:* $name] && ![dict exists $layout_nets $name]} {
        return ""
    }
    set net [patch_net $name]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [box_center [$bterm getBBox]]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        return ""
    }
    box_center [[$driver getInst] getBBox]
}

# Nets at the leaves of a net's cone through the patch's gates
proc cone_leaves {name} {
    global gate_inputs
    if {![dict exists $gate_inputs $name]} {
        return [list $name]
    }
    set leaves {}
    foreach input [dict get $gate_inputs $name] {
        lappend leaves {*}[cone_leaves $input]
    }
    lsort -unique $leaves
}

# Reconnected pins that a net reaches forward through the patch's gates
proc load_points {name} {
    global readers targets
    set points {}
    if {[dict exists $targets $name]} {
        foreach iterm [dict get $targets $name] {
            lappend points [box_center [[$iterm getInst] getBBox]]
        }
    }
    if {[dict exists $readers $name]} {
        foreach output [dict get $readers $name] {
            lappend points {*}[load_points $output]
        }
    }
    return $points
}

# A first guess of where each new net will be driven, for a net that has no
# pin yet: the mean place of its gate's inputs, from the layout's nets
# forward through the patch
set guess [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    dict for {output inputs} $gate_inputs {
        set places {}
        foreach input $inputs {
            set place [driver_point $input]
            if {$place eq "" && [dict exists $guess $input]} {
                set place [dict get $guess $input]
            }
            if {$place ne ""} {
                lappend places $place
            }
        }
        if {[llength $places]} {
            dict set guess $output [list [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}] \
                                         [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------
# The spares and their tie nets are dont_touch against the flow's sweeps;
# the patch lifts that from the cells and nets it changes, and sets it back
# once they are connected.
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

set held {}
proc release {object} {
    global held
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}

proc take_spare {master inst} {
    global free
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
}

proc free_spares {master} {
    global free
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
        utl::error FLW 982 "No free spare $master is left."
    }
    dict get $free $master
}

# The places that stand for each net of NAMES: its pins, or where it has
# none yet, the pins that it reaches through the patch or its guessed driver
proc net_anchors {names} {
    global guess
    set anchors {}
    foreach name $names {
        set points [net_points $name]
        if {![llength $points]} {
            set points [load_points $name]
        }
        if {![llength $points] && [dict exists $guess $name]} {
            set points [list [dict get $guess $name]]
        }
        if {[llength $points]} {
            lappend anchors $points
        }
    }
    return $anchors
}

# Sum of the distances from PLACE to the nearest place of each anchor
proc anchor_cost {place anchors} {
    set cost 0
    foreach points $anchors {
        incr cost [nearest $place $points]
    }
    return $cost
}

# A new register takes the free spare flop of its clock with the least sum
# of distances to the nearest pin of each net at the leaves of its data cone
# and to its loads. A reset or other wide net so counts by its nearest pin,
# not by its driver. Sums within 2 um, about the span of a group, are equal,
# and the nearer data source (the driver of a leaf) then decides.
set tie_distance [expr {2 * $dbu}]
set report {}
set patch_inputs {}
global_route -start_incremental
foreach register $eco_registers {
    lassign $register name clock d_net qn_net
    set master  "SDFHx1_ASAP7_75t_L/$clock"
    set leaves  [cone_leaves $d_net]
    set anchors [net_anchors $leaves]
    set loads   [load_points $qn_net]
    set sources [lsearch -all -inline -not -exact [lmap leaf $leaves {driver_point $leaf}] ""]
    set scores  {}
    foreach inst [free_spares $master] {
        set place [box_center [$inst getBBox]]
        set cone  [anchor_cost $place $anchors]
        set load  [tcl::mathop::+ 0 {*}[lmap point $loads {manhattan $place $point}]]
        set source [nearest $place $sources]
        lappend scores [list $inst [expr {$cone + $load}] [expr {$source eq "" ? 0 : $source}] $cone $load]
    }
    set least [tcl::mathfunc::min {*}[lmap score $scores {lindex $score 1}]]
    set ties  {}
    foreach score $scores {
        if {[lindex $score 1] <= $least + $tie_distance} {
            lappend ties $score
        }
    }
    lassign [lindex [lsort -integer -index 2 $ties] 0] flop total source cone load
    take_spare $master $flop

    set d [$flop findITerm D]
    touch [$d getNet]
    release [$d getNet]
    $d disconnect
    $d connect [patch_net $d_net]
    touch [$d getNet]
    lappend patch_inputs $d
    dict lappend connected $d_net [box_center [$flop getBBox]]
    if {$qn_net ne "-"} {
        dict set nets $qn_net [[$flop findITerm QN] getNet]
        dict set flops $qn_net $flop
    }
    touch [[$flop findITerm QN] getNet]
    lappend report [format "%s on %s: %.1f um from its data source, %.1f um to its data cone's nets, %.1f um to its loads" \
                        $name [$flop getName] [expr {double($source) / $dbu}] [expr {double($cone) / $dbu}] \
                        [expr {double($load) / $dbu}]]
}

# Gates take the free spare of their master with the least sum of distances
# to the nearest pin of each net they connect. They are taken from the
# reconnected pins and the registers' data inputs back towards the patch's
# inputs, so that the last gate of a late path stands at its endpoint and a
# gate's output mostly has its pins already.
set waiting $eco_cells
set placed  [dict create]
while {[llength $waiting]} {
    set ready {}
    set later {}
    foreach cell $waiting {
        lassign $cell name master pins
        set known 1
        foreach {pin net_name} $pins {
            if {[is_output $master $pin] && [dict exists $readers $net_name]} {
                foreach reader [dict get $readers $net_name] {
                    if {![dict exists $placed $reader]} {
                        set known 0
                    }
                }
            }
        }
        if {$known} {
            lappend ready $cell
        } else {
            lappend later $cell
        }
    }
    if {![llength $ready]} {
        set ready [lrange $later 0 0]
        set later [lrange $later 1 end]
    }
    foreach cell $ready {
        lassign $cell name master pins
        set anchors [net_anchors [dict values $pins]]
        set best ""
        set best_cost ""
        foreach inst [free_spares $master] {
            set cost [anchor_cost [box_center [$inst getBBox]] $anchors]
            if {$best eq "" || $cost < $best_cost} {
                set best $inst
                set best_cost $cost
            }
        }
        take_spare $master $best
        release $best
        foreach {pin net_name} $pins {
            set iterm [$best findITerm $pin]
            if {$iterm eq "NULL"} {
                utl::error FLW 984 "$master has no pin $pin."
            }
            touch [$iterm getNet]
            release [$iterm getNet]
            $iterm disconnect
            $iterm connect [patch_net $net_name]
            touch [$iterm getNet]
            dict lappend connected $net_name [box_center [$best getBBox]]
            if {[is_output $master $pin]} {
                dict set placed $net_name 1
            } else {
                lappend patch_inputs $iterm
            }
        }
        lappend report [format "%s (%s) on %s, %.1f um to its nets" $name $master [$best getName] \
                            [expr {double($best_cost) / $dbu}]]
    }
    set waiting $later
}

# ----------------------------------------------------------------------------
# Reconnection and routing
# ----------------------------------------------------------------------------
dict for {name iterms} $targets {
    foreach iterm $iterms {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect [patch_net $name]
        touch [$iterm getNet]
        lappend patch_inputs $iterm
        lappend report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes [[patch_net $name] getName]"
    }
}
foreach object $held {
    $object setDoNotTouch 1
}
set held {}
foreach line $report {
    utl::report $line
}

# Rip up the touched nets and route them again. The base wire of each net
# is counted once, when it is first ripped up.
set wire_before 0
set ripped      [dict create]
proc route_touched {drc_report} {
    global touched ripped wire_before
    dict for {name net} $touched {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        if {![dict exists $ripped $name]} {
            incr wire_before [[$net getWire] getLength]
            dict set ripped $name 1
        }
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

utl::report "[llength $eco_registers] registers and [llength $eco_cells] gates on spares, [dict size $touched] nets rerouted"
route_touched $out/8_metal_drc.rpt
set all_touched $touched
read_extracted_spef $out/8_metal.spef

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Every path through a pin that the patch connected must keep the ECO's hold
# margin at every corner. A miss takes a delay of spare cells in front of
# the pin where the patch's net enters the path: a new register's D or a
# reconnected pin, the only base pins that the patch may change. Each round
# adds one BUFx4, or two INVx1 of one group, per missing endpoint and routes
# the touched nets again.
set hold_margin [expr {double($::env(RFC_ECO_HOLD_MARGIN))}]
set hold_rounds 6
set repair_pins [dict create]
foreach iterm $patch_inputs {
    if {[[$iterm getMTerm] getName] eq "D" || [dict exists $moved $iterm]} {
        dict set repair_pins [get_full_name [sta::db_to_sta_pin $iterm]] $iterm
    }
}
set through [lmap iterm $patch_inputs {sta::db_to_sta_pin $iterm}]

# Repair pin and slack of each path below the margin, by repair pin
proc hold_misses {} {
    global through hold_margin repair_pins
    set misses [dict create]
    foreach path [find_timing_paths -through $through -path_delay min -scenes $::env(CORNERS) \
                      -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set pin ""
        foreach point [lreverse [get_property $path points]] {
            set name [get_full_name [get_property $point pin]]
            if {[dict exists $repair_pins $name]} {
                set pin $name
                break
            }
        }
        if {$pin eq ""} {
            utl::error FLW 986 [format "Hold at %s misses the margin by %.1f ps, and no pin of its path is one that the patch may move." \
                                    [get_full_name [get_property $path endpoint]] [expr {$hold_margin - $slack}]]
        }
        if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
            dict set misses $pin $slack
        }
    }
    return $misses
}

# Worst slack at a repair pin, over the corners
proc pin_slack {pin delay} {
    global repair_pins
    set paths [find_timing_paths -to [sta::db_to_sta_pin [dict get $repair_pins $pin]] -path_delay $delay \
                   -scenes $::env(CORNERS)]
    get_property [lindex $paths 0] slack
}

# The nearest free BUFx4, or pair of free INVx1 of one group, to a place.
# A pair counts 1 um farther, so that a group's BUFx4 goes first.
proc delay_cells {place} {
    global free dbu
    set best ""
    set best_distance ""
    if {[dict exists $free BUFx4_ASAP7_75t_L]} {
        foreach inst [dict get $free BUFx4_ASAP7_75t_L] {
            set distance [manhattan $place [box_center [$inst getBBox]]]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $inst]
                set best_distance $distance
            }
        }
    }
    set inverters [dict create]
    if {[dict exists $free INVx1_ASAP7_75t_L]} {
        foreach inst [dict get $free INVx1_ASAP7_75t_L] {
            regexp {^(spare_[0-9]+)_} [$inst getName] -> group
            dict lappend inverters $group $inst
        }
    }
    dict for {group pair} $inverters {
        if {[llength $pair] < 2} {
            continue
        }
        set pair [lrange $pair 0 1]
        set distance [expr {[manhattan $place [box_center [[lindex $pair 0] getBBox]]] + $dbu}]
        if {$best eq "" || $distance < $best_distance} {
            set best $pair
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 987 "No free spare BUFx4 or pair of INVx1 is left for hold."
    }
    return $best
}

# Put CELLS in series in front of the pin ITERM, on the net that it sits on
set hold_nets 0
proc insert_delay {iterm cells} {
    global block hold_nets
    set net [$iterm getNet]
    touch $net
    release $net
    foreach cell $cells {
        take_spare [[$cell getMaster] getName] $cell
        release $cell
        set input [$cell findITerm A]
        touch [$input getNet]
        release [$input getNet]
        $input disconnect
        $input connect $net
        set net [odb::dbNet_create $block eco_hold_[incr hold_nets]]
        [$cell findITerm Y] connect $net
        touch $net
    }
    $iterm disconnect
    $iterm connect $net
}

set hold_before [dict create]
set hold_cells  [dict create]
set round 0
set misses [hold_misses]
while {[dict size $misses]} {
    if {[incr round] > $hold_rounds} {
        utl::error FLW 988 [format "Hold through the patch still misses the %.1f ps margin after %d rounds, at %s." \
                                $hold_margin $hold_rounds [join [dict keys $misses] ", "]]
    }
    set touched [dict create]
    global_route -start_incremental
    dict for {pin slack} $misses {
        if {![dict exists $hold_before $pin]} {
            dict set hold_before $pin $slack
        }
        set iterm [dict get $repair_pins $pin]
        set cells [delay_cells [box_center [[$iterm getInst] getBBox]]]
        insert_delay $iterm $cells
        foreach cell $cells {
            dict lappend hold_cells $pin [$cell getName]
            lappend through [sta::db_to_sta_pin [$cell findITerm A]]
        }
        utl::report [format "hold round %d: %s at %+.1f ps takes %s (%s), %.1f um away" $round $pin $slack \
                         [join [lmap cell $cells {$cell getName}] " and "] [[[lindex $cells 0] getMaster] getName] \
                         [expr {double([manhattan [box_center [[$iterm getInst] getBBox]] \
                                            [box_center [[lindex $cells 0] getBBox]]]) / $dbu}]]
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    set held {}
    route_touched $out/8_metal_hold_${round}_drc.rpt
    set all_touched [dict merge $all_touched $touched]
    read_extracted_spef $out/8_metal.spef
    set misses [hold_misses]
}
set touched $all_touched

set hold_count 0
dict for {pin slack} $hold_before {
    set cells [dict get $hold_cells $pin]
    incr hold_count [llength $cells]
    set setup [pin_slack $pin max]
    utl::report [format "hold repair: %s from %+.1f to %+.1f ps on %s, setup %+.1f ps" \
                     $pin $slack [pin_slack $pin min] [join $cells " "] $setup]
    if {$setup < 0} {
        utl::error FLW 989 [format "The hold repair at %s leaves setup at %.1f ps." $pin $setup]
    }
}
utl::report [format "hold repair: %d endpoints, %d spare cells, %d rounds, margin %.1f ps" \
                 [dict size $hold_before] $hold_count $round $hold_margin]

set wire_after 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        incr wire_after [[$net getWire] getLength]
    }
}
utl::report [format "touched nets: %d, %.1f um of wire before, %.1f um after" [dict size $touched] \
                 [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
    utl::report [format "%s: setup %.1f ps, hold %.1f ps" $corner \
                     [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
set patch_pins {}
dict for {name net} $nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend patch_pins [sta::db_to_sta_pin $iterm]
        }
    }
}
foreach corner $::env(CORNERS) {
    foreach delay {max min} {
        report_checks -through $patch_pins -path_delay $delay -scene $corner -format full_clock_expanded \
            > $out/8_metal_${corner}_$delay.rpt
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
write_db $out/8_metal.odb
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $out/8_metal.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[get_lib_cells -quiet [$master getName]] eq ""} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/8_metal.v
