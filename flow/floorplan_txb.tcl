# Top macros

set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Place the partition in the northeast corner
set partition [lindex [instances_of upper_bank] 0]
set partition_width  [dbu_to_um [[$partition getMaster] getWidth]]
set partition_height [dbu_to_um [[$partition getMaster] getHeight]]
if {abs($partition_width - $upper_width) > 0.001 || abs($partition_height - $upper_height) > 0.001} {
    error "the partition's abstract is $partition_width x $partition_height um, the outline asks for $upper_width x $upper_height um"
}
set partition_x [expr {$core_x0 + [snap_down [expr {$core_width - $partition_width}] $site_width]}]
set partition_y [expr {$core_y0 + [snap_down [expr {$core_height - $partition_height}] $row_height]}]
place_fixed $partition $partition_x $partition_y R0
add_halo $partition left $halo_pin_edge $halo_other_edge

# Place the lower bank in the southeast corner as the same 2x2 array, its
# channel opening west
set bank [instances_of RM_IHPSG13_2P_1024x32_c2_bm_bist]
set macro_width  [dbu_to_um [[[lindex $bank 0] getMaster] getWidth]]
set macro_height [dbu_to_um [[[lindex $bank 0] getMaster] getHeight]]
set bank_x     [expr {$core_x0 + [snap_down [expr {$core_width - 2 * $macro_width}] $site_width]}]
set bank_top_y [expr {$core_y0 + [snap_down [expr {$partition_height - $macro_height}] $row_height]}]
if {$bank_top_y - $core_y0 - $macro_height < $bank_channel_min} {
    error "lower bank channel is below $bank_channel_min um"
}
foreach inst $bank column {0 1 0 1} row {bottom bottom top top} {
    set x [expr {$bank_x + $column * $macro_width}]
    if {$row eq "bottom"} {
        place_fixed $inst $x $core_y0 MX
    } else {
        place_fixed $inst $x $bank_top_y R0
    }
    add_halo $inst [sram_pin_side $inst] $halo_pin_edge $halo_other_edge
}

# Check the band between the banks that carries the pass-through
set band_bottom [expr {$bank_top_y + $macro_height}]
set band_top    $partition_y
if {$band_top - $band_bottom < $band_min} {
    error "band between the banks is [expr {$band_top - $band_bottom}] um, below $band_min um"
}
puts "Floorplan: band between the banks [format %.1f [expr {$band_top - $band_bottom}]] um"

# Place the free-list RAM in the south half of the west region, pins north
# towards the ingress, whose logic its read data feeds
set west_strip 150.0
set table_channel 60.0
foreach inst [instances_of RM_IHPSG13_2P_512x16_c2_bm_bist] {
    if {[string match -nocase *free* [$inst getName]]} {
        set free_list $inst
    } else {
        set next_pointers $inst
    }
}
place_fixed $free_list [expr {$core_x0 + $west_strip}] \
    [expr {$core_y0 + [snap_down [expr {0.13 * $core_height}] $row_height]}] MX

# Place the queue tables north of the pass-through's path, facing each
# other across a channel for the queue manager
set tables [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set table_height [dbu_to_um [[[lindex $tables 0] getMaster] getHeight]]
set table_y [expr {$core_y0 + [snap_down [expr {0.55 * $core_height}] $row_height]}]
place_fixed [lindex $tables 0] [expr {$core_x0 + $west_strip}] $table_y MX
place_fixed [lindex $tables 1] [expr {$core_x0 + $west_strip}] \
    [expr {$table_y + [snap_down [expr {$table_height + $table_channel}] $row_height] + $row_height}] R0

# Place the next-pointer RAM in the centre, pins south towards the egress
set next_x [expr {$core_x0 + [snap_down [expr {0.33 * $core_width}] $site_width]}]
set next_y [expr {$core_y0 + [snap_down [expr {0.30 * $core_height}] $row_height]}]
place_fixed $next_pointers $next_x $next_y R0

foreach inst [concat [list $free_list $next_pointers] $tables] {
    add_halo $inst [sram_pin_side $inst] $halo_pin_edge $halo_other_edge
}

# Hold the pass-through's first stage mid-west and its second stage in the
# band, so that the input and the output wire each get their own budget
set stage_margin 50.0
hold_in_region passthrough_in \
    [list $core_x0 [expr {$band_bottom - $stage_margin}] [expr {$core_x0 + $west_strip + 100}] [expr {$band_top + $stage_margin}]] \
    [instances_named *passthrough.stage1_q*]
hold_in_region passthrough_out \
    [list $bank_x $band_bottom $core_x1 $band_top] \
    [instances_named *passthrough.stage2_q*]
