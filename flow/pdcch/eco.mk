# Top-level ECO after detailed routing
export ECO = 1

# Sign-off times each corner alone, against that corner's mean clock
# arrival, so hold paths are slowed to the same 20 ps as in the front end.
export ECO_HOLD_MARGIN = 20
