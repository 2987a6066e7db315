# Revision B's ECO after detailed routing: revision A's
include $(FLOW_DIR)/pdcch/eco.mk
