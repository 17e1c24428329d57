# Kinglet-CAL top level, compact outline (releases 2.0 and 2.1), timing ECO
include flow/top/compact.mk

# The ECO holds the m_axis_tready net dont_touch, and on the compact top
# the setup repair's pin swap tried to move a load off it and stopped with
# ODB-0372. Swap no pins in the ECO's repairs.
export SKIP_PIN_SWAP = 1
