# Move the partition's northmost VDD_SW pin 0.52 um to the south
0,/+ FIXED ( 727700 876520 ) N/s//+ FIXED ( 727700 876000 ) N/
