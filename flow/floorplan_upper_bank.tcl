# Partition macros

# Place the four macros in two rows, flush east, with their pin edges
# facing the channel, so the top row is R0 and the bottom row MX
set macros [instances_of RM_IHPSG13_2P_1024x32_c2_bm_bist]
set macro_width  [dbu_to_um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [dbu_to_um [[[lindex $macros 0] getMaster] getHeight]]

set array_x  [expr {$core_x0 + [snap_down [expr {$core_x1 - $core_x0 - 2 * $macro_width}] $site_width]}]
set top_y    [expr {$core_y0 + [snap_down [expr {$core_y1 - $core_y0 - $macro_height}] $row_height]}]
set channel  [expr {$top_y - $core_y0 - $macro_height}]
if {$channel < $bank_channel_min} {
    error "bank channel of $channel um is below $bank_channel_min um"
}
puts "Partition: macro array at x $array_x, channel $channel um, strip [expr {$array_x - $core_x0}] um"

foreach inst $macros column {0 1 0 1} row {bottom bottom top top} {
    set x [expr {$array_x + $column * $macro_width}]
    if {$row eq "bottom"} {
        place_fixed $inst $x $core_y0 MX
    } else {
        place_fixed $inst $x $top_y R0
    }
    add_halo $inst [sram_pin_side $inst] $halo_pin_edge $halo_other_edge
}
