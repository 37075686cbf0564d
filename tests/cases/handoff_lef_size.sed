# Make the abstract 0.42 um taller than its layout
s/^\( *SIZE [0-9.]* BY [0-9]*\)\.[0-9]* ;/\1.72 ;/
