# BUMPS
# Bumps of each rail stand 50 um apart, VDD and VSS in alternate columns.
# Columns under the notch lose the rows above it and gain a row between the
# third row and the notch.
set bump_pitch   50.0
set bump_offset  21.5           ;# first VDD column from the west edge, so that the VSS column at 446.5 um clears the notch
set bump_row     25.0           ;# first row from the south edge
set bump_pad     16.0
set notch_rows   {150.0}

# M9 STRAPS
# Each bump column stands over one group of straps, centred under its pads.
set m9_width     2.0            ;# widest M9 wire of the deck
set m9_spacing   1.0            ;# M9 spacing beside wires over 1 um long
set m9_straps    5              ;# straps under each bump column, 14 um across

# CORE
# The power stage stops when the floorplan's core differs from these edges.
set core_left    2.16
set core_bottom  2.16
set core_right   697.68
set core_top     231.12
set notch_left   452.736        ;# inner corner of the core at the notch
set notch_bottom 161.19
