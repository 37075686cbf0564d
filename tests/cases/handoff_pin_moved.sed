# Move s_axis_tlast to the east edge in the pin order, keeping its place along the edge
s/^west \([0-9]*\) s_axis_tlast /east \1 s_axis_tlast /
