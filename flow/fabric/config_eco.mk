# the ECO's swap round and every stage after it read this file as their DESIGN_CONFIG: the SLVT flavour
# joins LVT and RVT, so that the swap round can give a cell on a path within its margin the SLVT twin of
# its LVT cell (flow/fabric/eco_swap.tcl), and the final report, the GDS and the views read its Liberty,
# LEF and GDS
include $(dir $(DESIGN_CONFIG))config_back_end.mk

export ASAP7_USE_VT = LVT RVT SLVT
