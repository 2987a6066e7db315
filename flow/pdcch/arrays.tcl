# Register arrays, one register per element
# They are mapped here without widening, because the memory pass of synthesis
# merges neighbouring elements into wider words named after the first one.
yosys proc
yosys memory -nowiden

# Register copies
# A register whose output wire the RTL marks keep stays as it is, neither
# merged nor recoded. Such registers are equal copies, each placed beside its
# own loads. opt_merge would make one register of them again, because keep on
# the wire alone does not stop it, and the FSM pass recoded the address
# generator's mode once the gathers took copies of it.
yosys setattr -set keep 1 w:* a:keep %i %ci1 t:\$*dff* %i
yosys setattr -set fsm_encoding {"none"} w:* a:keep %i
