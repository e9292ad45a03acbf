# the strip: every partition has the same height, so that the row of partitions
# is level between the north and south bands; the figures are derived in the
# specification (Floorplan)
CORE_HEIGHT = 181.44
CORE_MARGIN = 1.08
NORTH_BAND = 4.05
SOUTH_BAND = 56.0
CHANNEL = 10.8
END_MARGIN = 10.8
