# the strip: every partition has the same height, so that the row of partitions
# is level between the north and south bands; the figures are derived in the
# specification (Floorplan)
CORE_HEIGHT = 181.44
CORE_MARGIN = 1.08
NORTH_BAND = 4.05
SOUTH_BAND = 56.0
CHANNEL = 10.8
END_MARGIN = 10.8

# The top's M8 mesh crosses the row of partitions at the same heights in
# each. A partition's supply pins are windows on its M5 straps under the M8
# straps of their supply, VSS first at MESH_PHASE from its south edge and VDD
# one width and spacing above, so the windows of every partition line up
# with the mesh wherever the top places the row.
MESH_PITCH = 6.48
MESH_WIDTH = 0.6
MESH_SPACING = 1.0
MESH_PHASE = 3.0
WINDOW_HEIGHT = 0.6
MESH_SETTINGS = MESH_PITCH MESH_WIDTH MESH_SPACING MESH_PHASE WINDOW_HEIGHT
export MESH_PITCH MESH_WIDTH MESH_SPACING MESH_PHASE WINDOW_HEIGHT
