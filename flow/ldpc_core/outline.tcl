# BLOCK OUTLINE
# The top's die of 2989.44 x 1867.32 um (1.60:1) less its 40.32 um columns and
# 60.90 um south strip. The width is a whole number of sites and the height
# of Metal1 tracks.
set die_width  2908.80
set die_height 1806.42
