# Make the fast corner's hold slack with the fill negative
s/^hold wns .*/hold wns -0.0120/
