# Drop the read in flight of the block two numbers from a moved tail, in place of the old tail's own
# read, when a grant that continues or links to a hand-over starts
s/(discard_stale && read1_block_q == from_tail)/(discard_stale \&\& (read1_block_q ^ 9'd2) == from_tail)/
