# Routing tracks: the kit's grids, with the vertical layers M3 and M5 moved to
# offsets of half their pitch. A partition's width is a multiple of eight
# sites (0.432 um), so these grids are symmetric about its middle: the pins of
# a partition mirrored about the y axis land on the same tracks as those of an
# unmirrored one, and both on the top's. The kit's offsets (0.009 um and
# 0.012 um) admit no position of a mirrored partition with both layers on track.
source $::env(TRACKS_TCL)

set block [ord::get_db_block]
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M3 0.018 0.036 0.009 0.036
  M5 0.024 0.048 0.012 0.048
} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$grid eq "NULL" || $grid eq ""} {
    error "no track grid on $layer to move"
  }
  odb::dbTrackGrid_destroy $grid
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
