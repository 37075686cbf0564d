# Give the first non-default rule a Metal1 option that DEF does not have
0,/+ LAYER Metal1 WIDTH \([0-9]*\) SPACING \([0-9]*\)$/s//+ LAYER Metal1 WIDTH \1 SPACING \2 WIDEN 40/
