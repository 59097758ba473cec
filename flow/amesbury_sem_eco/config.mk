# Amesbury-SEM top, functional ECO on its routed database

include $(PROJECT_DIR)/flow/amesbury_sem/config.mk

# The patch's database edits, written from the patched RTL's synthesis
export ECO_PATCH_TCL = $(PROJECT_DIR)/build/amesbury_sem_eco/patch.tcl
