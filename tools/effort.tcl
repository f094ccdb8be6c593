# repair effort of the layout tool's session
# High effort repairs setup harder and places new logic again. At normal effort the tile's
# distance-to-store paths stayed 18 ps short after the clock tree.
set_effort high
