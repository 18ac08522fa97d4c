# Core margin of the small floorplan (um)
set core_margin 1.08
