# Clock wires on M5: the platform's default clock RC is for a thinner layer
set_wire_rc -clock -layer M5
