# Revision B's ECO after detailed routing, as revision A's
export ECO = 1
export ECO_HOLD_MARGIN = 20
export ECO_PORT_SKEW_GUARD = 30
