# ============================================================================
# spares.tcl : spare cell groups placed among the registers
# ============================================================================
# Groups are centred by a greedy cover of the registers' global placement,
# so that each register lies within RFC_SPARE_RADIUS of a group centre. The
# gates and tie cells are dont_touch. The flops stay free, since the tree
# builder stops on a dont_touch sink, and join the scan chains when these
# are stitched again below.

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] port_registers.tcl]

namespace eval spares {}
source [file join [file dirname [info script]] spare_cells.tcl]

proc spares::unit {name} {
    string map {\\ {}} [lindex [split $name .] 0]
}

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set radius $::env(RFC_SPARE_RADIUS)
set bin    2.0

# ----------------------------------------------------------------------------
# Registers by bin
# ----------------------------------------------------------------------------
array set uncovered {}
set registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [box_center [$inst getBBox]] x y
    set i [expr {int($x / $dbu / $bin)}]
    set j [expr {int($y / $dbu / $bin)}]
    if {[info exists uncovered($i,$j)]} {
        incr uncovered($i,$j)
    } else {
        set uncovered($i,$j) 1
    }
    lappend registers [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                           [spares::unit [$inst getName]] [root_port [[$inst findITerm CLK] getNet]]]
}

# ----------------------------------------------------------------------------
# Candidate centres
# ----------------------------------------------------------------------------
# A group needs about 2.6 by 1.1 um. Its box keeps 2 um from every macro,
# which leaves the macro halo and pin edge to the router, and 1 um inside
# the core and the notch.
set half_x 1.3
set half_y 0.55
set core   [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu + 1.0 + $half_x}]
set core_y0 [expr {double([$core yMin]) / $dbu + 1.0 + $half_y}]
set core_x1 [expr {double([$core xMax]) / $dbu - 1.0 - $half_x}]
set core_y1 [expr {double([$core yMax]) / $dbu - 1.0 - $half_y}]
lassign [notch_corner $block] notch_x notch_y
set notch_x [expr {double($notch_x) / $dbu - 1.0 - $half_x}]
set notch_y [expr {double($notch_y) / $dbu - 1.0 - $half_y}]

set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {double([$box xMin]) / $dbu - 2.0 - $half_x}] \
                               [expr {double([$box yMin]) / $dbu - 2.0 - $half_y}] \
                               [expr {double([$box xMax]) / $dbu + 2.0 + $half_x}] \
                               [expr {double([$box yMax]) / $dbu + 2.0 + $half_y}]]
    }
}

set columns [expr {int(double([$core xMax]) / $dbu / $bin) + 1}]
set rows    [expr {int(double([$core yMax]) / $dbu / $bin) + 1}]
set candidates {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set x [expr {($i + 0.5) * $bin}]
        set y [expr {($j + 0.5) * $bin}]
        if {$x < $core_x0 || $x > $core_x1 || $y < $core_y0 || $y > $core_y1} {
            continue
        }
        if {$x > $notch_x && $y > $notch_y} {
            continue
        }
        set free 1
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend candidates "$i,$j"
        }
    }
}

# ----------------------------------------------------------------------------
# Greedy cover
# ----------------------------------------------------------------------------
set reach  [expr {int(ceil($radius / $bin))}]
set offsets {}
for {set di -$reach} {$di <= $reach} {incr di} {
    for {set dj -$reach} {$dj <= $reach} {incr dj} {
        if {hypot($di, $dj) * $bin <= $radius} {
            lappend offsets [list $di $dj]
        }
    }
}

array set gain {}
foreach candidate $candidates {
    set gain($candidate) 0
}
foreach key [array names uncovered] {
    lassign [split $key ,] i j
    foreach offset $offsets {
        lassign $offset di dj
        set other "[expr {$i + $di}],[expr {$j + $dj}]"
        if {[info exists gain($other)]} {
            incr gain($other) $uncovered($key)
        }
    }
}

set centres {}
while {[array size uncovered]} {
    set best ""
    set best_gain 0
    foreach candidate $candidates {
        if {$gain($candidate) > $best_gain} {
            set best $candidate
            set best_gain $gain($candidate)
        }
    }
    if {$best eq ""} {
        utl::error FLW 971 "[array size uncovered] register bins lie beyond $radius um of any free place."
    }
    lassign [split $best ,] i j
    lappend centres [list [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}]]
    foreach offset $offsets {
        lassign $offset di dj
        set key "[expr {$i + $di}],[expr {$j + $dj}]"
        if {![info exists uncovered($key)]} {
            continue
        }
        set count $uncovered($key)
        unset uncovered($key)
        lassign [split $key ,] ki kj
        foreach other_offset $offsets {
            lassign $other_offset ei ej
            set other "[expr {$ki + $ei}],[expr {$kj + $ej}]"
            if {[info exists gain($other)]} {
                incr gain($other) -$count
            }
        }
    }
}
set centres [lsort -real -index 1 [lsort -real -index 0 $centres]]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Cells stand in four rows of about 2.6 um from the centre; the legaliser
# moves them onto free sites nearby. The second flop takes pclk where a pclk
# register lies within the radius, so an APB-side change has a flop too.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [$db findMaster $::spare_tie_cell]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
    if {[regexp {^input[0-9]+$} [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        set scan_enable [[[$iterm getInst] findITerm Y] getNet]
    }
}
set listing [open $::env(RESULTS_DIR)/spare_groups.txt w]
set index 0
foreach centre $centres {
    lassign $centre cx cy
    set group [format spare_%02d $index]
    set units [dict create]
    set clock clk
    foreach register $registers {
        lassign $register x y unit port
        if {hypot($x - $cx, $y - $cy) <= $radius} {
            dict incr units $unit
            if {$port eq "pclk"} {
                set clock pclk
            }
        }
    }
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]

    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    set low [odb::dbNet_create $block ${group}_low]
    [$tie findITerm L] connect $low
    set placed [list $tie]
    foreach {kind cell} $::spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $cell] ${group}_$kind]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            switch [[$iterm getMTerm] getName] {
                CLK     { $iterm connect [[$block findBTerm [expr {$kind eq "flop1" ? $clock : "clk"}]] getNet] }
                SE      { $iterm connect $scan_enable }
                SI      {}
                default { $iterm connect $low }
            }
        }
        lappend placed $inst
    }

    set x0 [expr {round(($cx - $half_x) * $dbu / $site_width) * $site_width}]
    set y  [expr {round(($cy - $half_y) * $dbu / $row_height) * $row_height}]
    set x  $x0
    foreach inst $placed {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x0 + 2 * $half_x * $dbu} {
            set x $x0
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    puts $listing [format "%s %.3f %.3f %s %s" $group $cx $cy $unit $clock]
    incr index
}
close $listing
utl::info FLW 972 [format "%d spare groups of %d cells for %d registers within %.0f um." \
    $index [expr {[llength $::spare_cells] / 2 + 1}] [llength $registers] $radius]
