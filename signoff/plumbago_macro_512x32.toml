# MACROS
# The bank memory of the eight-bank sets
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
