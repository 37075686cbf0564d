# Drop one spare flop from the database that the GDS was streamed from
/^    - spare_0_flop_0 sg13g2_dfrbp_1 /d
