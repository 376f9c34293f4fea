# the platform's clock wire estimate is 51 ohm/um, about M2's; the tree
# runs on M5 (19 ohm/um), so the builder sizes it for that layer
set_wire_rc -clock -layer M5
