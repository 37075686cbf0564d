# Clock tree, routing and finishing settings

# Timing corners
set repair_corners {slow fast}

# Free the delay cells, which the placement stages bar until the tree stands
set route_dont_use [lsearch -all -inline -not $dont_use_cells sg13g2_dlygate*]

# Clock tree

# The kit's Liberty limits every net to a fanout of 8, clock nets too
set cts_cluster_size   8
set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer    sg13g2_buf_16

# The SRAM clock pins hang on their own branch from the clock port, and the
# register tree waits behind delay cells until every macro is clocked this
# much earlier than its input registers. The slow figure covers the data and
# mask hold of about 1.0 ns with the 0.1 ns margin below.
set macro_tap_buffer   sg13g2_buf_16
set macro_delay_long   sg13g2_dlygate4sd3_1
set macro_delay_short  sg13g2_dlygate4sd1_1
set macro_delay_switch 0.5
set macro_advance(slow) 1.05
set macro_advance(fast) 0.45
set macro_delay_cells_max 8

# Timing repair
set setup_margin       0.0
set hold_margin        0.1
set slew_margin        10

# The extracted load of a long net came out 15% above its global-route
# estimate (317 fF on a port buffer against the Liberty limit of 300 fF),
# so loads are repaired to 80% of the limit.
set cap_margin         20

# Global routing. The lower layers lose most capacity to pin access and
# the rails' vias. Metal2 and Metal3 keep more than in a dense flat block,
# because the buses turn there at the mouths of the bank channels and the
# band, while the rows around them are sparse.
array set layer_adjustment {
    Metal1 0.75
    Metal2 0.4
    Metal3 0.4
    Metal4 0.15
    Metal5 0.15
}
set congestion_iterations 100

# Antenna cells
set antenna_cell        sg13g2_antennanp
set antenna_cell_pin    A
set antenna_ratio_margin 20

# Detailed routing, and repair on extracted wires with a smaller hold
# margin than before routing, since the wires are now known
set droute_end_iter     64
set routed_hold_margin  0.05

# Decoupling capacitance, placed after the clock tree so that the router
# routes around it. The bins at the SRAMs' supply pin edges, along the SRAM
# data and partition buses and in the densest logic are marked first, and
# every other bin takes decap as well, since the droop budget needs most of
# the free sites.
set decap_cells         {sg13g2_decap_8 sg13g2_decap_4}
set decap_bin           30.0
set decap_dense_share   0.25
set decap_sram_reach    40.0
set decap_bus_reach     10.0

# Keep the spare clusters and 10 um around them free, so that an ECO can
# reach a spare without moving decap.
set decap_spare_reach   10.0

# Keep two sites at each end of every gap between placed cells free, for
# the buffers that routing's repairs insert and the antenna diodes, which
# land next to the cells they serve. Keep a tenth of every gap free as
# well, for later fixes on all layers.
set decap_kept_share    0.10
set decap_edge_sites    2

# Plain filler cells take the sites that remain at finish. The decap cells
# left no M1.b marker, placed before routing or as fill after it
# (*Decoupling capacitance*, Rule M1.b).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction. The platform's rules give typical wires, and the slow and fast
# corners scale their capacitance by the spread that sign-off uses.
set extraction_rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
