# Deveron-TDI diodes at the banks

# The banks' own wire behind each input pin takes up to 41% of the kit's antenna ratio, and
# check_antennas sees neither that wire nor the gates inside a bank, so every routed bank input
# and every gate that a bank output drives gets a diode of its own beside the pin. A tied input
# is left alone, because its tie cell stands within 5 um and its output diffusion joins the pin
# on the pin's own layer.

# Input pins that need a diode beside them, each with the point that the diode should stand at
proc bank_diode_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ni {SIGNAL CLOCK}} continue

            # routed bank input
            if {[$iterm isInputSignal]} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
                lappend pins [list $iterm $net {*}[pin_centre $iterm]]
                continue
            }

            # gates that a bank output drives
            if {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
                    lappend pins [list $load $net {*}[pin_centre $load]]
                }
            }
        }
    }
    return $pins
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance in um from the point to the nearest diode on the net, or -1 where the net has none
proc nearest_diode {net x y} {
    set nearest -1
    foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
        lassign [pin_centre $load] diode_x diode_y
        set distance [ord::dbu_to_microns [expr {abs($diode_x - $x) + abs($diode_y - $y)}]]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# Add a diode at each pin with none within MACRO_DIODE_RANGE, at the pin itself, for the next
# legalization to move beside it, and return how many went in
proc add_bank_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]
    set added 0
    foreach entry [bank_diode_pins] {
        lassign $entry iterm net x y
        set distance [nearest_diode $net $x $y]
        if {$distance >= 0 && $distance <= $::env(MACRO_DIODE_RANGE)} continue
        while {[$block findInst bank_diode_$::bank_diode_serial] ne "NULL"} {
            incr ::bank_diode_serial
        }
        set diode [odb::dbInst_create $block $master bank_diode_$::bank_diode_serial]
        [$diode findITerm A] connect $net
        $diode setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
        $diode setPlacementStatus PLACED
        incr added
    }
    return $added
}
set bank_diode_serial 0

# Pins counted, pins without a diode within MACRO_DIODE_RANGE, and the farthest nearest diode in um
proc bank_diode_summary {} {
    set pins 0
    set missing 0
    set farthest 0.0
    foreach entry [bank_diode_pins] {
        lassign $entry iterm net x y
        incr pins
        set distance [nearest_diode $net $x $y]
        if {$distance < 0 || $distance > $::env(MACRO_DIODE_RANGE)} {
            incr missing
        } elseif {$distance > $farthest} {
            set farthest $distance
        }
    }
    return [list $pins $missing $farthest]
}
