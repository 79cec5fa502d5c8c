# Floorplan: outline, macros, pins, taps and the scan flop swap

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design trough_cpc
read_constraints

swap_scan_flops
connect_gate_test_enables

# floorplan targets
set utilization 0.62
set aspect 1.6
set keepout 2.0
# Macros that stand side by side or stacked are 0.48 um (ten M4 pitches)
# apart: abutted, the pins at their edges broke M4 spacing to the next
# macro's obstruction.
set macro_gap 0.48
set core_margin 1.08
set column_rows 4
set row_height 0.27
set site_width 0.054
set strip_units {u_error_unit u_link}

# areas of the netlist with scan
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set strip_area 0.0
set bank_area [dict create]
set table_macros {}
set store_macros {}
set unit_cells [dict create]
set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        switch [$master getName] {
            fakeram_256x64 { lappend table_macros $inst }
            fakeram7_128x64 { lappend store_macros $inst }
            default { error "unexpected macro [$inst getName]" }
        }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [plain_name $inst]
    set unit [expr {[regexp {^([^./]+)[./]} $name -> top] ? $top : "(top)"}]
    dict incr unit_cells $unit
    dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
    foreach strip_unit $strip_units {
        if {[in_unit $name $strip_unit]} {
            set strip_area [expr {$strip_area + $area}]
        }
    }
}

# cells and area by top-level instance, scan flops included
foreach unit [lsort -dictionary [dict keys $unit_cells]] {
    puts [format "floorplan: unit %-20s %7d cells %9.1f um2" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
puts [format "floorplan: all units %7d cells %9.1f um2, macros %.1f um2" \
    [tcl::mathop::+ {*}[dict values $unit_cells]] $cell_area $macro_area]

# Banks by index, from the macro names: each bank has a table A and a
# table B macro under one bank instance.
set banks [dict create]
foreach inst $table_macros {
    set name [plain_name $inst]
    if {![regexp {^(.*)[./]u_table_([ab])[./]u_ram$} $name -> bank_path table]} {
        error "table macro $name is not under u_table_a or u_table_b"
    }
    if {![regexp {(\d+)\D*$} $bank_path -> index]} {
        error "bank of $name has no index"
    }
    dict set banks [scan $index %d] path $bank_path
    dict set banks [scan $index %d] $table $inst
}
set bank_count [dict size $banks]
if {$bank_count * 2 != [llength $table_macros] || [llength $store_macros] != 2} {
    error "expected two table macros per bank and two store macros"
}
foreach index [dict keys $banks] {
    dict set bank_area $index 0.0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [plain_name $inst]
    dict for {index bank} $banks {
        set path [dict get $bank path]
        if {[in_unit $name $path]} {
            set master [$inst getMaster]
            dict set bank_area $index [expr {[dict get $bank_area $index] + [um [$master getWidth]] * [um [$master getHeight]]}]
            break
        }
    }
}

# outline
set table_master [[lindex $table_macros 0] getMaster]
set table_width [um [$table_master getWidth]]
set table_height [um [$table_master getHeight]]
set store_master [[lindex $store_macros 0] getMaster]
set store_width [um [$store_master getWidth]]
set store_height [um [$store_master getHeight]]
set pairs [expr {($bank_count + $column_rows - 1) / $column_rows}]

# The outline was frozen with the RTL, at 62% starting utilization and
# 1.6:1 from the netlist of the freeze: a core of 371.14 x 232.20 um. The die
# keeps it, and the utilization that results is only reported, so that a
# change of the netlist shows as a finding and never moves the die.
set core_sites 6873
set core_rows 860
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# The columns must leave room for the tap band along the south edge, which
# holds the capture and decode registers (some 25 um).
set band_height 25.0
set least_height [expr {$column_rows * $table_height + ($column_rows - 1) * $macro_gap + $keepout + $band_height}]
if {$core_height < $least_height} {
    error "floorplan: core height $core_height um is below the $least_height um that the macro columns need"
}
set utilization_start [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Width budget: the west strip, the table columns in facing pairs with a
# logic channel between each pair, a keep-out on every macro edge that
# faces cells (both sides of each channel, and the strip side), and the
# gap between the columns that stand back to back.
set macro_width [expr {2 * $pairs * $table_width}]
set logic_width [expr {$core_width - $macro_width - (2 * $pairs + 1) * $keepout - ($pairs - 1) * $macro_gap}]
set strip_width [expr {$logic_width * $strip_area / $cell_area}]
set strip_width [expr {max($strip_width, $store_width + 2 * $keepout + 2.0)}]
set channel_width [expr {($logic_width - $strip_width) / $pairs}]

# Columns go on the site grid, which costs each pair up to two sites.
set channel_width [expr {floor($channel_width / $site_width - 2) * $site_width}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, starting utilization %.2f%%" \
    $core_width $core_height $cell_area $macro_area [expr {100 * $utilization_start}]]
puts [format "floorplan: %d banks in %d column pairs, strip %.2f um, channels %.2f um" \
    $bank_count $pairs $strip_width $channel_width]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $::env(MAKE_TRACKS)
set_layers

# Table macros. Bank i sits in pair i/4 at row i%4 from the top, table A in
# the west column turned MY so that its pins face east, table B in the
# east column as drawn, with its pins facing west into the same channel.
proc on_site {x} {
    global x0 site_width
    expr {$x0 + ceil(($x - $x0) / $site_width - 1e-6) * $site_width}
}

# The SRAM pins sit on the M4 pitch from the macro's origin, and the router
# reaches a pin only from a track, so every macro's y is a multiple of the
# M4 pitch (the die starts at 0 and the M4 tracks at half a pitch).
set m4_pitch 0.048
proc on_m4_track {y} {
    global m4_pitch
    expr {floor($y / $m4_pitch + 1e-6) * $m4_pitch}
}
set channels {}
set x [expr {$x0 + $strip_width + $keepout}]
for {set pair 0} {$pair < $pairs} {incr pair} {
    set west_x [on_site $x]
    set east_x [on_site [expr {$west_x + $table_width + 2 * $keepout + $channel_width}]]
    lappend channels [list [expr {$west_x + $table_width + $keepout}] [expr {$east_x - $keepout}]]
    for {set row 0} {$row < $column_rows} {incr row} {
        set index [expr {$pair * $column_rows + $row}]
        if {![dict exists $banks $index]} continue
        set y [on_m4_track [expr {$y1 - ($row + 1) * $table_height - $row * $macro_gap}]]
        place_macro -macro_name [[dict get $banks $index a] getName] -location [list $west_x $y] -orientation MY -exact
        place_macro -macro_name [[dict get $banks $index b] getName] -location [list $east_x $y] -orientation R0 -exact
    }
    set x [expr {$east_x + $table_width + $macro_gap}]
}

# Record store: both macros stacked in the north-west corner of the strip,
# turned MY so that their pins face the strip logic.
set y $y1
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $store_macros] {
    set y [on_m4_track [expr {$y - $store_height - ($y < $y1 ? $macro_gap : 0)}]]
    place_macro -macro_name [$inst getName] -location [list $x0 $y] -orientation MY -exact
}
set store_bottom $y
foreach inst [concat $table_macros $store_macros] {
    $inst setPlacementStatus FIRM
}

# planned cell density of each channel
for {set pair 0} {$pair < $pairs} {incr pair} {
    lassign [lindex $channels $pair] left right
    set area 0.0
    for {set row 0} {$row < $column_rows} {incr row} {
        set index [expr {$pair * $column_rows + $row}]
        if {[dict exists $bank_area $index]} {
            set area [expr {$area + [dict get $bank_area $index]}]
        }
    }
    puts [format "floorplan: channel %d at x %.2f-%.2f um holds %.0f um2 of bank cells, %.1f%% of its area" \
        $pair $left $right $area [expr {100 * $area / (($right - $left) * ($y1 - $y0))}]]
}
puts [format "floorplan: strip holds %.0f um2 of error unit and link cells" $strip_area]

# Pins. The taps spread along the south edge in interface order, with clk
# and rst_n together at its centre; the link, fault and scan pins go on the
# west edge below the record store.
set south_pins {}
foreach bus {tap_req tap_snp tap_rsp tap_dat} {
    foreach port [lsort -dictionary [lmap b [$block getBTerms] { $b getName }]] {
        if {[string match ${bus}_* $port]} {
            lappend south_pins $port
        }
    }
}
set pitch_x 0.048
set pitch_y 0.048
set centre [expr {($x0 + $x1) / 2}]
set spread [expr {($x1 - $x0 - 8.0) / ([llength $south_pins] + 2)}]
set position 0
set slot 0
foreach port $south_pins {
    if {$slot == [llength $south_pins] / 2} {
        set clock_x [expr {$x0 + 4.0 + ($slot + 0.5) * $spread}]
        incr slot 2
    }
    set px [expr {$x0 + 4.0 + $slot * $spread}]
    set px [expr {0.012 + round(($px - 0.012) / $pitch_x) * $pitch_x}]
    place_pin -pin_name $port -layer $::env(IO_PLACER_V) -location [list $px 0] -force_to_die_boundary
    incr slot
}
foreach {port offset} {clk -0.48 rst_n 0.48} {
    set px [expr {0.012 + round(($clock_x + $offset - 0.012) / $pitch_x) * $pitch_x}]
    place_pin -pin_name $port -layer $::env(IO_PLACER_V) -location [list $px 0] -force_to_die_boundary
}

set west_pins {}
set chains [llength [lsearch -all -glob [lmap b [$block getBTerms] { $b getName }] {scan_in*}]]
for {set i 0} {$i < $chains} {incr i} {
    lappend west_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
lappend west_pins scan_en fault_pulse link_clk link_rst_n link_rx_valid
for {set i 0} {$i < 32} {incr i} {
    lappend west_pins "link_rx_data\[$i\]"
}
lappend west_pins link_rx_ready link_tx_ready link_tx_valid
for {set i 0} {$i < 32} {incr i} {
    lappend west_pins "link_tx_data\[$i\]"
}
set west_low [expr {$y0 + 2.0}]
set west_high [expr {$store_bottom - $keepout - 2.0}]
set step [expr {($west_high - $west_low) / ([llength $west_pins] - 1)}]
set index 0
foreach port $west_pins {
    set py [expr {$west_low + $index * $step}]
    set py [expr {0.012 + round(($py - 0.012) / $pitch_y) * $pitch_y}]
    place_pin -pin_name $port -layer $::env(IO_PLACER_H) -location [list 0 $py] -force_to_die_boundary
    incr index
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: $unplaced"
}

# Taps. The row halo around each macro is the keep-out.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $keepout -halo_width_y $keepout

# settings for the checks
set summary [open [file join $out_dir floorplan.json] w]
puts $summary [format {{"utilization_target": %.3f, "utilization_start": %.4f, "aspect_target": %.2f, "keepout_um": %.2f, "core_um": [%.3f, %.3f, %.3f, %.3f], "pairs": %d, "banks": %d, "strip_um": %.3f, "channels_um": [%s], "chains": %d, "chain_limit": %d}} \
    $utilization $utilization_start $aspect $keepout $x0 $y0 $x1 $y1 $pairs $bank_count $strip_width \
    [join [lmap c $channels { format {[%.3f, %.3f]} {*}$c }] ", "] $chains $scan_chain_limit]
close $summary

save_stage 1_floorplan
