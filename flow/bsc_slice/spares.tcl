# pattern pitch in um; every point of the cell area lies within reach of a
# group, 3 um short of the 20 um target to leave room for legalization
set spare_pitch_x 24.0
set spare_pitch_y 24.0
set spare_reach 17.0
