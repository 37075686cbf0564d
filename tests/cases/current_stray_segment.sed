# Move the east Metal5 segment 5 um north, off its 2 um stripe
s/^Metal5,50\.0000,20\.0000,Metal5,90\.0000,20\.0000,/Metal5,50.0000,25.0000,Metal5,90.0000,25.0000,/
