# Clock wires estimated on M5

# The platform's clock estimate (51 ohm/um) is nearly three times M5's, where the
# tree's trunks run.
set_wire_rc -clock -layer M5
