# Floorplan of the compact outline

# From 60% starting utilization of release 1.1's synthesized cells and the macros at an aspect of 1.6,
# with the core in whole row pairs and sites (the specification's section on the compact outline).
set DIE_WIDTH 214.380
set DIE_HEIGHT 133.380
