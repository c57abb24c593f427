# ============================================================================
# scan_swap.tcl : scan flops in place of the plain flops
# ============================================================================
# Each DFFHQNx<n> becomes SDFHx<n> of the same flavour, under the same name.
# Both store D and drive its complement on QN, so with scan_en at 0 the
# function is unchanged. SE joins scan_en, and SI stays open until the chains
# are stitched after the first placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
            utl::error FLW 941 "[$inst getName] is a $master, which has no scan twin."
        }
        continue
    }

    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        utl::error FLW 942 "SDFHx${size}_ASAP7_75t_${flavour} is not in the libraries."
    }

    # Connections, place and group of the plain flop
    set name   [$inst getName]
    set nets   {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set group  [$inst getGroup]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]

    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable

    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_inst setOrient $orient
        $scan_inst setOrigin {*}$origin
        $scan_inst setPlacementStatus $status
    }
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}

utl::info FLW 943 "Swapped $swapped flops for scan flops."
