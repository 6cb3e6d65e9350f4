# MACROS
# The bank memory of the four-bank derivative
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
