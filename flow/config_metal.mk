# Flow settings of the metal-only ECO of release 1.4
# The spare-cell base's settings, which the final report and the GDS merge of the ECO's folder read,
# and the change's own: the layers that it keeps and those that it routes on.
include $(dir $(lastword $(MAKEFILE_LIST)))config_spare.mk

# frozen layers
# The change is wired on M2 to M5 with the M1 pins of the spares, so V5 and M6 stay as they are with
# M7 and its reserve, the grid's M8 and M9 and their vias.
export METAL_FROZEN_LAYERS = V5 M6 V6 M7 V7 M8 V8 M9
export METAL_ROUTE_BOTTOM = M2
export METAL_ROUTE_TOP = M5

# the base: release 1.3's final DEF (run signoff_spare), which the stage refuses to change from any other
export METAL_BASE_DEF_SHA256 = d0ae9dd72c89baabb052958b727eeb4fa6c218b633de77bc0050ea63c36e26f2
