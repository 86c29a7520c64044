# ROUTING TRACKS
# The kit's tracks, but M6 starts 20 nm from the die edge in place of 16 nm.
# Mirroring a partition moves each pin by twice its track offset, and with
# 12 nm on M4 and 20 nm on M6 both layers then land on the top's tracks
# together, which they cannot do with 16 nm.
source $platform/openRoad/make_tracks.tcl
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.020 -y_pitch 0.064
align_tracks
