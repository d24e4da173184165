# the platform estimates clock wires at 51 ohm/um, but the tile's tree runs on M4 and M5 (about 20)
set_wire_rc -clock -layer M4
