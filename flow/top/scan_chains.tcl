# ==============================================================================
# scan_chains.tcl
# Stitch the top's four scan chains by location
# ==============================================================================

# Chains of the top's own flops, one clock domain each: two in core_clk, one
# in apb_pclk, one in fe_clk. The partitions' chains pass through the top on
# scan_in[7:0] and scan_out[7:0] and are not touched here.
set scan_chains {
    core_clk {8 9}
    apb_pclk {10}
    fe_clk   {11}
}

set block [ord::get_db_block]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next "NULL"
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                set next [$input getNet]
            }
        }
        set net $next
    }
    return ""
}

# A buffer beside a port, from the given net to a new one
proc port_buffer {name port from} {
    global block
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    lassign [$port getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $net
    return $net
}

# Cells that drive a net, walking back through buffers, for removal
proc tie_tree {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            lappend cells $inst
        } elseif {[string match sg13g2_buf_* $master]} {
            lappend cells $inst {*}[tie_tree [[$inst findITerm A] getNet]]
        }
    }
    return $cells
}

proc output_net {inst} {
    global block
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

# ------------------------------------------------------------------------------
# Scan flops by domain
# ------------------------------------------------------------------------------
set domain_flops [dict create]
# Spare flops hold their scan pins at ties and join no chain
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock', which has no top chain"
    }
    dict lappend domain_flops $clock $inst
}

# ------------------------------------------------------------------------------
# Runs: a flop whose output feeds only the data input of one flop of its own
# domain is followed by that flop, so a synchroniser's first stage is never a
# chain's end and its output feeds nothing but the next flop.
# ------------------------------------------------------------------------------
proc follower {inst members} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return ""
    }
    set loads {}
    foreach other [$net getITerms] {
        if {$other ne $q} {
            lappend loads $other
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || [lsearch -exact $members [$load getInst]] < 0} {
        return ""
    }
    return [$load getInst]
}

# Snake order: bands of 50 um from south to north, alternating direction
proc snake_key {inst} {
    set box  [$inst getBBox]
    set band [expr {[$box yMin] / [ord::microns_to_dbu 50.0]}]
    set x    [expr {$band % 2 == 0 ? [$box xMin] : -[$box xMin]}]
    return [list $band $x]
}

set chain_report {}
dict for {clock flops} $domain_flops {
    set followed {}
    set next_of [dict create]
    foreach inst $flops {
        set next [follower $inst $flops]
        if {$next ne "" && ![dict exists $followed $next]} {
            dict set next_of $inst $next
            dict set followed $next 1
        }
    }

    # Runs start at flops that follow nobody
    set runs {}
    foreach inst $flops {
        if {[dict exists $followed $inst]} continue
        set run [list $inst]
        while {[dict exists $next_of [lindex $run end]]} {
            lappend run [dict get $next_of [lindex $run end]]
        }
        lappend runs [list [snake_key $inst] $run]
    }
    set runs [lsort -integer -index {0 0} [lsort -integer -index {0 1} $runs]]
    set order {}
    foreach entry $runs {
        lappend order {*}[lindex $entry 1]
    }
    if {[llength $order] != [llength $flops]} {
        error "scan runs of $clock cover [llength $order] of [llength $flops] flops"
    }

    # Split into the domain's chains at run boundaries, nearly equal in length
    set ports  [dict get $scan_chains $clock]
    set target [expr {int(ceil(double([llength $order]) / [llength $ports]))}]
    set chains {}
    set chain  {}
    foreach entry $runs {
        lappend chain {*}[lindex $entry 1]
        if {[llength $chain] >= $target && [llength $chains] < [llength $ports] - 1} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain

    # Stitch: scan_in port, its buffer, flop by flop, a buffer, scan_out
    # port. Each port meets a buffer of its own, as every other port does;
    # these ports get their loads only here, after the port buffers were set.
    foreach chain $chains port $ports {
        set in_port  [$block findBTerm "scan_in\[$port\]"]
        set out_port [$block findBTerm "scan_out\[$port\]"]
        set port_net [$in_port getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block "scan_in_$port"]
            $in_port connect $port_net
        }
        set source [port_buffer scan_in_buffer_$port $in_port $port_net]
        foreach inst $chain {
            [$inst findITerm SCD] connect $source
            set source [output_net $inst]
        }

        # The RTL ties each top chain's scan output low until this point,
        # through a port buffer: the tie and the buffer go
        set tied [$out_port getNet]
        if {$tied ne "NULL"} {
            $out_port disconnect
            set nets [list $tied]
            foreach inst [tie_tree $tied] {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL"} {
                        lappend nets [$iterm getNet]
                    }
                }
                odb::dbInst_destroy $inst
            }
            foreach net [lsort -unique $nets] {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        $out_port connect [port_buffer scan_out_buffer_$port $out_port $source]
        lappend chain_report [format "chain %2d  %-8s %5d flops  first %s  last %s" $port $clock \
            [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
}

foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL" && ![string match spare_* [$inst getName]]} {
        error "scan flop [$inst getName] is left out of every chain"
    }
}
foreach line $chain_report {
    puts $line
}
