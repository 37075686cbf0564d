# Give the partition a die twice as wide and twice as high as its layout
s/^DIEAREA ( 0 0 ) ( 1430400 884520 ) ;$/DIEAREA ( 0 0 ) ( 2860800 1769040 ) ;/
