# pattern pitch in um, with reach 3 um short of the 20 um target to leave
# room for legalization. The spine column is 28 um wide between the slices'
# halos, so one column of points down its middle covers it when they stand
# at most 2 sqrt(17^2 - 14^2) = 19.3 um apart. The pitch is the largest
# below that which also puts a row of points on the middle of each band.
set spare_reach 17.0
set spare_pitch_x 28.0
set spare_span [expr {([ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]] - $band_height - $edge_margin) / 2}]
set spare_pitch_y [expr {$spare_span / ceil($spare_span / 19.3)}]
