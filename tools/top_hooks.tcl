# laypnr settings of the top, sourced at the floorplan and kept in the database

# No repair against crosstalk, which no limit of the sign-off asks for: with
# the slice hand-off of 15:40 it added 14,290 buffers to nets over the slices
# in the global route's repair and overflowed 1,028 tracks.
set_signoff_parts -noise_cures 0
