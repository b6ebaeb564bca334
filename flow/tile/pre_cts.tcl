# Clock wires are estimated as M5 rather than the platform's 51 ohm/um

set_wire_rc -clock -layer M5
